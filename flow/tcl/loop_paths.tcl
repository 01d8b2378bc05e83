# Worst paths of the stepper loop, at each corner
#
# The loop starts at the stepper's current-group registers (served lanes, box-relative
# coordinates and the fit table), runs through the anchor pick and the fit check to group
# done and advance, and ends on every stepper register that the hold select reaches.
# WRP_LOOP_STAGE names the database (3_place, 4_cts, 6_final), WRP_LOOP_OUT the report.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(WRP_LOOP_STAGE)
load_design $stage.odb $stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
    read_sdc $::env(WRP_SDC)
}
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}

set loop_start [get_cells {u_stepper.cur_served* u_stepper.cur_valid* u_stepper.cur_fits* u_stepper.cur_xr* u_stepper.cur_yr* u_stepper.cur_negative* u_stepper.cur_box_ok* u_stepper.stop_hold*}]
set loop_end [get_cells u_stepper.*]
if {[llength $loop_start] == 0} {
    error "loop_paths: no stepper loop registers found"
}

set out $::env(WRP_LOOP_OUT)
file delete $out
foreach corner {slow fast} {
    foreach kind {max min} {
        set check [expr {$kind eq "max" ? "setup" : "hold"}]
        puts "loop_paths: corner $corner, $check"
        report_checks -corner $corner -path_delay $kind -from $loop_start -to $loop_end \
            -group_path_count 5 -format end >> $out
        report_checks -corner $corner -path_delay $kind -from $loop_start -to $loop_end \
            -fields {fanout} -digits 1 >> $out
    }
}
