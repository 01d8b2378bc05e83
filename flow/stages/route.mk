# Routing
export PRE_GLOBAL_ROUTE_TCL = $(WRP_TCL)/grt_pre.tcl

# Detailed routing stops after 20 passes. With the hclk region, five passes left about
# 200 to 1,400 markers in its congested patch and cut them by only 10 to 25% a pass.
export DETAILED_ROUTE_END_ITERATION = 20
