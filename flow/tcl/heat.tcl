# Cell density (4 um bins) and estimated routing congestion (RUDY) of one area, drawn offscreen
read_db $::env(FLOW_ODB)

set draw {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 4
    gui::set_heatmap Placement GridY 4
    gui::set_heatmap Placement ShowNumbers 1
    save_image -area $::env(FLOW_HEAT_AREA) -width 1000 $::env(FLOW_HEAT_DENSITY)

    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -area $::env(FLOW_HEAT_AREA) -width 1000 $::env(FLOW_HEAT_RUDY)
}
gui::show $draw false
