# Routing
export PRE_GLOBAL_ROUTE_TCL = $(WRP_TCL)/grt_pre.tcl

# Detailed routing stops after five passes. On this floorplan it left about 200 markers,
# all at the south-west pins, and cut them by only 10 to 25% a pass after the fifth, at
# 5 to 7 minutes a pass.
export DETAILED_ROUTE_END_ITERATION = 5
