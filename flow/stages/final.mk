# Final
export PRE_FINAL_REPORT_TCL = $(WRP_TCL)/final_rc.tcl
export GDS_ALLOW_EMPTY      = fake.*
