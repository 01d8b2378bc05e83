# Clock tree
export PRE_CTS_TCL            = $(WRP_TCL)/cts_pre.tcl
export POST_CTS_TCL           = $(WRP_TCL)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Leaf clusters
# Left to choose, the tree builder clustered the fill's gated write clock at a 50 um
# diameter and put one register 63 um from its leaf buffer (122 ps of clock slew at TT).
export CTS_CLUSTER_SIZE     = 10
export CTS_CLUSTER_DIAMETER = 20
