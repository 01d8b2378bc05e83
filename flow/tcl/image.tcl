# Layout picture of a database, drawn in an offscreen GUI session
read_db $::env(FLOW_ODB)

set draw {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Layers/V8" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    save_image -width 1000 $::env(FLOW_IMAGE)
}
gui::show $draw false
