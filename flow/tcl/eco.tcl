# Timing ECO on the routed database: threshold-voltage swaps
#
# The last setup misses of the final stage are fixed by moving the cells of
# their worst paths to the SLVT flavour of the same cell. ASAP7's R, L and SL
# flavours share size, pins and obstructions (compared in the three LEFs: 424
# pairs, none differs), so the routing stays as it is and only the GDS is
# written again.
#
# Why no new or resized cells: on the third pass the ECO's detailed route
# (new buffers and resized cells) stopped twice with DRT-1231 on untouched
# scan pins beside the changed cells, once with 70 nets and once with 7,834
# nets routed again. The clock step (eco_clock.tcl) swaps flavours only.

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

# Margins in ps (the SDC's unit), slacks from the timer in seconds
set setup_margin $::env(WRP_ECO_SETUP_MARGIN)
set hold_margin $::env(WRP_ECO_HOLD_MARGIN)
set dont_use $::env(DONT_USE_CELLS)

# Worst slack in ps, from the path search that report_checks uses. After the
# power recovery and the hold swaps, sta::worst_slack_cmd read -1431.8 ps of
# setup where report_checks found +13.2 ps.
proc wrp_eco_worst {side} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        utl::error FLW 982 "no $side path found"
    }
    return $worst
}

proc wrp_eco_faster {master dont_use} {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
        return ""
    }
    set target "${base}_ASAP7_75t_SL"
    foreach pattern $dont_use {
        if {[string match $pattern $target]} {
            return ""
        }
    }
    set found [[ord::get_db] findMaster $target]
    if {$found eq "NULL"} {
        return ""
    }
    return $found
}

# Clock pin slew and port registers' clock arrival (eco_clock.tcl)
source $::env(WRP_TCL)/eco_clock.tcl

# Stepper loop
# The loop's start registers, and every cell between them and the data and
# enable pins of the stepper's registers
set loop_start [get_cells {u_stepper.cur_served* u_stepper.cur_valid* u_stepper.cur_fits* u_stepper.cur_xr*
    u_stepper.cur_yr* u_stepper.cur_negative* u_stepper.cur_box_ok* u_stepper.stop_hold*}]
set loop_end {}
foreach pin [get_pins -of_objects [get_cells u_stepper.*]] {
    if {[regexp {/(D|ENA)$} [get_full_name $pin]]} {
        lappend loop_end $pin
    }
}
if {![llength $loop_start] || ![llength $loop_end]} {
    utl::error FLW 974 "no stepper loop registers found"
}
set loop_fanout {}
foreach cell [get_fanout -from [get_pins -of_objects $loop_start -filter "direction == output"] -flat -only_cells] {
    dict set loop_fanout [get_full_name $cell] 1
}
set loop_cells {}
foreach cell [get_fanin -to $loop_end -flat -only_cells] {
    if {[dict exists $loop_fanout [get_full_name $cell]]} {
        dict set loop_cells [get_full_name $cell] 1
    }
}

proc wrp_eco_swap_paths {ends block dont_use} {
    upvar swapped swapped
    set count 0
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL" || [dict exists $swapped [$inst getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set master [$inst getMaster]
            if {[string match SDF* [$master getName]] || [string match ICG* [$master getName]]} {
                continue
            }
            set faster [wrp_eco_faster $master $dont_use]
            if {$faster eq ""} {
                continue
            }
            dict set swapped [$inst getName] [$master getName]
            $inst swapMaster $faster
            incr count
        }
    }
    return $count
}

set setup_before [wrp_eco_worst max]
set hold_before [wrp_eco_worst min]
utl::info FLW 964 [format "before the ECO: worst setup %+.1f ps, worst hold %+.1f ps" $setup_before $hold_before]

set block [ord::get_db_block]
set swapped {}
for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_margin]
    if {![llength $ends]} {
        break
    }
    set count [wrp_eco_swap_paths $ends $block $dont_use]
    utl::info FLW 965 [format "round %d: %d endpoints under %+.1f ps, %d cells to SLVT, worst setup now %+.1f ps" \
        $round [llength $ends] $setup_margin $count [wrp_eco_worst max]]
    if {!$count} {
        break
    }
}

# The loop's paths get a wider margin, since the loop sets the block's speed.
set loop_margin $::env(WRP_ECO_LOOP_MARGIN)
for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -from $loop_start -to $loop_end -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $loop_margin]
    if {![llength $ends]} {
        break
    }
    set count [wrp_eco_swap_paths $ends $block $dont_use]
    utl::info FLW 976 [format "loop round %d: %d loop endpoints under %+.1f ps, %d cells to SLVT" \
        $round [llength $ends] $loop_margin $count]
    if {!$count} {
        break
    }
}

# A swap that spoils hold goes back, latest first.
set hold_floor [expr {min($hold_before, $hold_margin)}]
set names [dict keys $swapped]
for {set index [expr {[llength $names] - 1}]} {$index >= 0 && [wrp_eco_worst min] < $hold_floor} {incr index -1} {
    set name [lindex $names $index]
    set original [dict get $swapped $name]
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $original]
    dict unset swapped $name
    utl::info FLW 966 "$name back to $original for hold"
}

# Power recovery
# A cell with a wide setup margin at the slow corner goes one flavour slower
# (SLVT to LVT, LVT to RVT), which cuts its leakage and internal energy and
# only adds to hold. Clock-tree cells, flops and gates keep their flavour,
# and so does a cell whose output slew is already over 100 ps. A swap that
# takes setup under the ECO's margin goes back, path by path.
proc wrp_eco_slower {master dont_use} {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
        return ""
    }
    set target "${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]"
    foreach pattern $dont_use {
        if {[string match $pattern $target]} {
            return ""
        }
    }
    set found [[ord::get_db] findMaster $target]
    if {$found eq "NULL"} {
        return ""
    }
    return $found
}

set recovery_margins {}
foreach pair [split $::env(WRP_ECO_RECOVERY_MARGINS) ","] {
    lassign [split $pair ":"] flavour margin
    dict set recovery_margins $flavour $margin
}
foreach flavour {SL L} {
    if {![dict exists $recovery_margins $flavour] || ![string is double -strict [dict get $recovery_margins $flavour]]} {
        utl::error FLW 973 "WRP_ECO_RECOVERY_MARGINS gives no margin for $flavour"
    }
}
# Power recovery leaves the loop's cells alone.
utl::info FLW 975 "power recovery leaves the [dict size $loop_cells] cells of the stepper loop alone"
set recovered {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[dict exists $swapped [$inst getName]] || [$inst isDoNotTouch] || [dict exists $loop_cells [$inst getName]]
            || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $master_name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L)$} $master_name -> flavour]} {
        continue
    }
    set slower [wrp_eco_slower $master $dont_use]
    if {$slower eq ""} {
        continue
    }
    set keep 0
    set slack ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            set keep 1
            break
        }
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]/[[$iterm getMTerm] getName]]]
            if {$pin eq ""} {
                set keep 1
                break
            }
            set pin_slack [get_property $pin slack_max]
            if {![string is double -strict $pin_slack]} {
                continue
            }
            if {$slack eq "" || $pin_slack < $slack} {
                set slack $pin_slack
            }
            if {[get_property $pin slew_max] > 100} {
                set keep 1
            }
        }
    }
    if {$keep || $slack eq "" || $slack < [dict get $recovery_margins $flavour]} {
        continue
    }
    dict set recovered [$inst getName] $master_name
    $inst swapMaster $slower
}
utl::info FLW 970 [format "power recovery: %d cells one flavour slower, worst setup now %+.1f ps" \
    [dict size $recovered] [wrp_eco_worst max]]

for {set round 1} {$round <= 20 && [wrp_eco_worst max] < $setup_margin} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_margin]
    set count 0
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set name [get_full_name [$pin instance]]
            if {[dict exists $recovered $name]} {
                [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $recovered $name]]
                dict unset recovered $name
                incr count
            }
        }
    }
    utl::info FLW 971 [format "power recovery, round %d: %d cells back on %d paths under %+.1f ps, worst setup now %+.1f ps" \
        $round $count [llength $ends] $setup_margin [wrp_eco_worst max]]
    if {!$count} {
        break
    }
}
# The slew rule above reads the faster cell. A recovered cell whose own output
# slew now passes WRP_ECO_RECOVERY_SLEW goes back.
set slew_limit $::env(WRP_ECO_RECOVERY_SLEW)
set count 0
dict for {name original} $recovered {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name/[[$iterm getMTerm] getName]]]
        if {$pin ne "" && [get_property $pin slew_max] > $slew_limit} {
            $inst swapMaster [[ord::get_db] findMaster $original]
            dict unset recovered $name
            incr count
            break
        }
    }
}
utl::info FLW 977 [format "power recovery: %d cells back for an output slew over %.0f ps" $count $slew_limit]
utl::info FLW 972 [format "power recovery: %d cells stay one flavour slower" [dict size $recovered]]

# Hold
# A scan hop straight from one flop's QN to the next SI under
# WRP_ECO_HOLD_TARGET gets its launch flop in RVT, where that flop's setup
# slack passes 60 ps. The flavours share size and pins, and this is the only
# place where a flop leaves LVT.
set hold_target $::env(WRP_ECO_HOLD_TARGET)
set hold_swaps {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {![string match SDF* [[$inst getMaster] getName]] || $scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
        continue
    }
    set launch ""
    foreach iterm [[$scan_input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
            set launch [$iterm getInst]
        }
    }
    if {$launch eq "" || [dict exists $hold_swaps [$launch getName]]
            || ![regexp {^(SDFH.*)_ASAP7_75t_L$} [[$launch getMaster] getName] -> base]} {
        continue
    }
    set scan_pin [get_pins -quiet [$inst getName]/SI]
    set launch_pin [get_pins -quiet [$launch getName]/QN]
    if {$scan_pin eq "" || $launch_pin eq ""} {
        utl::error FLW 981 "no timing pin for [$inst getName]/SI or [$launch getName]/QN"
    }
    if {[get_property $scan_pin slack_min] >= $hold_target || [get_property $launch_pin slack_max] < 60} {
        continue
    }
    dict set hold_swaps [$launch getName] [[$launch getMaster] getName]
}
dict for {name master} $hold_swaps {
    regexp {^(SDFH.*)_ASAP7_75t_L$} $master -> base
    [$block findInst $name] swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
}
utl::info FLW 978 [format "hold: %d scan hops under %+.1f ps, launch flops to RVT, worst hold now %+.1f ps" \
    [dict size $hold_swaps] $hold_target [wrp_eco_worst min]]

# A hold swap that takes setup under the ECO's margin goes back.
for {set round 1} {$round <= 10 && [wrp_eco_worst max] < $setup_margin} {incr round} {
    set count 0
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set name [get_full_name [$pin instance]]
            if {[dict exists $hold_swaps $name]} {
                [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $hold_swaps $name]]
                dict unset hold_swaps $name
                incr count
            }
        }
    }
    if {!$count} {
        break
    }
}
dict for {name master} $hold_swaps {
    utl::info FLW 979 "$name: $master -> [[[$block findInst $name] getMaster] getName] for hold"
}

set setup_after [wrp_eco_worst max]
set hold_after [wrp_eco_worst min]
utl::info FLW 967 [format "after the ECO: %d cells to SLVT, worst setup %+.1f ps, worst hold %+.1f ps" \
    [dict size $swapped] $setup_after $hold_after]
dict for {name master} $swapped {
    utl::info FLW 968 "$name: $master -> [[[$block findInst $name] getMaster] getName]"
}
if {$setup_after < 0 || $hold_after < 0} {
    report_checks -path_delay max -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -fields {fanout cap slew} -digits 1
    utl::error FLW 969 [format "the ECO leaves setup %+.1f ps and hold %+.1f ps" $setup_after $hold_after]
}

# Spare tie nets
# Each tie net was named after its TIELO cell, and an extractor's node
# spare_g00_tielo:14 then reads as a pin of that cell. The nets take the name
# spare_gNN_tie here, before the extraction of the final report.
set renamed 0
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_tielo$} [$inst getName] -> group]} {
        set net [[$inst findITerm L] getNet]
        if {$net ne "NULL" && [$net getName] eq [$inst getName]} {
            $net rename ${group}_tie
            incr renamed
        }
    }
}
utl::info FLW 980 "$renamed spare tie nets renamed"

# Spare supplies
# dont_touch kept global_connect from joining the spare cells' VDD and VSS pins
# to the supply nets when the grid was built. The cells sit on the rails, so
# only the netlist changes.
set joined 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 0
    foreach {pin net} {VDD VDD VSS VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            $iterm connect [$block findNet $net]
            incr joined
        }
    }
    $inst setDoNotTouch 1
}
utl::info FLW 983 "$joined spare supply pins joined to VDD and VSS"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
