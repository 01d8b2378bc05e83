# Clock tree
export PRE_CTS_TCL            = $(WRP_TCL)/cts_pre.tcl
export POST_CTS_TCL           = $(WRP_TCL)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
