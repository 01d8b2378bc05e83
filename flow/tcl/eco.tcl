# Timing ECO on the routed database
#
# Setup and hold are repaired against the extracted parasitics of the final
# stage, with the cells that the repair leaves alone locked in place. Global
# routing is redone for the nets whose pins were added, moved or resized;
# detailed routing is redone for every signal net.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(WRP_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics at both corners
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells before the change
set block [ord::get_db_block]
proc wrp_eco_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(WRP_ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(WRP_ECO_HOLD_MARGIN)

# Placement of new and resized cells
# Cells that the repair did not touch are locked, so that only new and
# resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach name [dict keys $before] {
    if {![string match FILLER* $name] && [$block findInst $name] eq "NULL"} {
        utl::info FLW 960 "removed by the ECO: $name"
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 961 "[dict size $changed] nets with changed pins"
global_route -end_incremental

# Every signal wire goes, and the router starts again from the guides
# On the third pass the router stopped with DRT-1231 (a pin without access
# point) on untouched scan pins beside the changed cells, twice: once with the
# changed nets alone rerouted, once with every net of the cells within 3 um of
# them (7,834 nets). The guides of the unchanged nets stay as they were.
set count 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
    }
}
utl::info FLW 962 "$count signal wires removed; detailed routing starts from the guides"

# Detailed routing and fill
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(WRP_ECO_ROUTE_PASSES) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
