# -----------------------------------------------------------------------------
# picture.tcl  Layout picture from a DEF
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Cells and macros over the grid's upper layers only
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1400}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions false} \
    $::env(IMAGE)
