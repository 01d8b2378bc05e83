# Placement
# No region holds the hclk domain. Its hard west edge piled the AHB snapshot
# against it on one side and the core's active_cfg capture on the other (84% in
# 4 um bins after placement, 102% after the tree), and that patch never routed.
# Placed freely, the two sides of the crossing mix in the south-west corner at
# the placer's density.
export PRE_IO_PLACEMENT_TCL          = $(WRP_TCL)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(WRP_TCL)/scan_stitch.tcl
export PLACE_PINS_ARGS               = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY                 = 0.62
