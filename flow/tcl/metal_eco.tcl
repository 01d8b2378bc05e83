# Metal-only ECO: spare cells reconnected by a change list, touched nets routed again
#
# Runs on a copy of the signed database in its own flow variant. Only
# connections change: the script stops if any cell was added, removed, moved,
# resized or swapped. The change list (WRP_ECO_CHANGES) has one change a line:
#
#   net NAME                  a new net
#   connect INSTANCE PIN NET  the pin leaves its net and joins NET
#
# '#' starts a comment. Names are written as in the database, without escapes.
#
# Nothing here extracts parasitics: extract_parasitics rewrites every net's
# wire without the router's patch shapes, so a database written after it
# loses them (release 1.2's first release run). The final report extracts
# after it has written the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(WRP_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Base layers before the change
proc wrp_cell_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort -index 0 $cells]
}
set cells_before [wrp_cell_snapshot $block]

# Change list
set changes {}
set new_nets {}
set channel [open $::env(WRP_ECO_CHANGES)]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        net {
            if {[llength $words] != 2} {
                utl::error FLW 950 "change list line $line_number: $line"
            }
            lappend new_nets [lindex $words 1]
        }
        connect {
            if {[llength $words] != 4} {
                utl::error FLW 951 "change list line $line_number: $line"
            }
            lappend changes [list $line_number {*}[lrange $words 1 end]]
        }
        default {
            utl::error FLW 952 "change list line $line_number: unknown change '[lindex $words 0]'"
        }
    }
}
close $channel
if {![llength $changes]} {
    utl::error FLW 953 "the change list holds no connection"
}

# Global routing of the whole design, kept for the incremental pass. With
# WRP_ECO_DRY_RUN=1 the script only reports the new pins' slack on placement
# estimates and stops.
set dry_run [expr {[info exists ::env(WRP_ECO_DRY_RUN)] && $::env(WRP_ECO_DRY_RUN) eq "1"}]
if {!$dry_run} {
    source $::env(WRP_TCL)/grt_pre.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental -allow_congestion
}

# Connections
set touched {}
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 954 "new net $name already exists"
    }
    odb::dbNet_create $block $name
    dict set touched $name 1
}
set spares_used {}
foreach change $changes {
    lassign $change line_number instance pin net_name
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        utl::error FLW 955 "change list line $line_number: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 956 "change list line $line_number: $instance has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 957 "change list line $line_number: no net $net_name (declare new nets with 'net')"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $old setDoNotTouch 0
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $keep
    dict set touched $net_name 1
    if {[string match spare_* $instance]} {
        dict set spares_used $instance 1
    }
    utl::info FLW 958 "line $line_number: $instance/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# Tie nets of the groups stay dont_touch
foreach inst [$block getInsts] {
    if {[string match spare_*_tielo [$inst getName]]} {
        set net [[$inst findITerm L] getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
        }
    }
}

# Nothing but connections may have changed
if {[wrp_cell_snapshot $block] ne $cells_before} {
    utl::error FLW 959 "the change list added, removed, moved, resized or swapped a cell"
}

# Timing of the new connections on estimated wires, before routing
estimate_parasitics -placement
foreach name [dict keys $touched] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            set slack_max [get_property $pin slack_max]
            set slack_min [get_property $pin slack_min]
            utl::info FLW 960 [format "%s on %s: setup %s, hold %s (placement estimate)" \
                [get_full_name $pin] $name $slack_max $slack_min]
        }
    }
}

if {$dry_run} {
    utl::info FLW 963 "dry run: nothing routed or written"
    exit
}

# Touched nets lose their wires and are routed again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

if {[wrp_cell_snapshot $block] ne $cells_before} {
    utl::error FLW 961 "routing added, removed, moved, resized or swapped a cell"
}
utl::info FLW 962 "[llength $changes] connections changed on [dict size $touched] nets, [dict size $spares_used] spare cells used"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
