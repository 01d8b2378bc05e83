# ECO round of timing repair, after the tree and after global routing

proc wrp_repair_round {} {
    report_worst_slack -max
    report_worst_slack -min
    repair_timing_helper
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min
}
