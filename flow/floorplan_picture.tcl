# -----------------------------------------------------------------------------
# floorplan_picture.tcl  Cells, macros and keep-out of a DEF
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Display controls exist only in the viewer, so the picture is drawn by a
# script that the viewer runs and then closes. Layers are hidden with the
# nets, which leaves instance outlines and blockages over a white background.
gui::show {
    gui::set_display_controls "Nets/*"               visible false
    gui::set_display_controls "Layers/*"             visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Regions"         visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar"       visible false
    gui::set_display_controls "Misc/Background"      color   white

    save_image -area $::env(AREA) -resolution $::env(RESOLUTION) $::env(IMAGE)
} false
