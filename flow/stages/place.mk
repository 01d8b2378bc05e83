# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(WRP_TCL)/place.tcl
export PRE_IO_PLACEMENT_TCL          = $(WRP_TCL)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(WRP_TCL)/scan_stitch.tcl
export PLACE_PINS_ARGS               = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY                 = 0.62
