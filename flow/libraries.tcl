# -----------------------------------------------------------------------------
# libraries.tcl  Liberty of one corner for sessions outside the flow
# -----------------------------------------------------------------------------

# The flow's lists for LVT and RVT, and the SRAMs' single view
proc read_corner_libraries {platform corner} {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
    foreach flavour {LVT RVT} {
        foreach group $groups {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $tag]
        }
    }
    foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
