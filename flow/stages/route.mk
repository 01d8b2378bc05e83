# Routing
export PRE_GLOBAL_ROUTE_TCL = $(WRP_TCL)/grt_pre.tcl
