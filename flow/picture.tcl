set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# About 640 pixels across, whatever the outline.
set block [ord::get_db_block]
set resolution [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) / 640.0}]

# Cells, macros, pins and blockages without the supply mesh, and the signal wires of a routed
# layout. Display controls work only inside the viewer, so the view is drawn there and closed.
set ::show_routing [expr {[info exists ::env(SHOW_ROUTING)] && $::env(SHOW_ROUTING)}]
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible $::show_routing
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Blockages/*" visible true
    save_image -resolution $::resolution $::env(PICTURE)
}
gui::show $view false
