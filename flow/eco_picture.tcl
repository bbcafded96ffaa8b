# -----------------------------------------------------------------------------
# eco_picture.tcl  The rerouted nets and used spare groups of the ECO
# -----------------------------------------------------------------------------

# Draws the west half of the die around the four used spare groups: cell and
# macro outlines without layers, the nets that the ECO routed again
# highlighted in yellow (group 1) and the cells of the used groups in green
# (group 0). Run by the viewer, which closes after saving the image.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set ::eco_nets {}
set handle [open $::env(NETS)]
foreach name [split [read $handle]] {
    if {$name ne ""} {
        if {[[ord::get_db_block] findNet $name] eq "NULL"} {
            error "eco_picture: net $name is not in $::env(DEF)"
        }
        lappend ::eco_nets $name
    }
}
close $handle
if {[llength $::eco_nets] == 0} {
    error "eco_picture: no net in $::env(NETS)"
}

gui::show {
    gui::set_display_controls "Layers/*"             visible false
    gui::set_display_controls "Nets/*"               visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar"       visible false
    gui::set_display_controls "Misc/Background"      color   white
    gui::clear_highlights -1
    foreach name $::eco_nets {
        select -type Net -name $name -highlight 1
    }
    foreach group $::env(GROUPS) {
        select -type Inst -name ${group}_* -highlight 0
    }
    save_image -area $::env(AREA) -resolution 0.05 $::env(IMAGE)
} false
