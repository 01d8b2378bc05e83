# Clock fixes of the timing ECO, on the routed database
#
# Sourced by eco.tcl after the extracted parasitics are read, ahead of the
# data-path swaps, so that those see the final clock arrivals.
#
# 1. Clock pin slew. A register clock pin whose slew at the slow corner passes
#    WRP_ECO_CLOCK_SLEW (ps) moves to the nearest leaf net of its own tree
#    (the same net above its buffers, so the same clock gate): a net driven by
#    a buffer that clocks only registers, with at most 15 of them, their slew
#    under half the limit and their mean arrival within 25 ps of the clock's
#    mean at the slow corner. Only connections change; the two nets lose their
#    wires and are routed again, incrementally, and the design is extracted
#    again before the rest of the ECO.
#    On the sixth pass, u_sched.iss_yr[2] hung on a level-4 net of the register
#    tree that also carries three leaf buffers and three macro clock gates up
#    to 88 um from its driver: 79.98 ps of clock slew at TT (limit 60), 94.1
#    at SS, where the next register pin read 52.3. An SLVT driver gave 77.0.
#
# 2. Port registers' clock arrival. While a port register arrives more than
#    WRP_ECO_PORT_LATE (ps) after its clock's mean at the slow corner, the
#    buffers on its clock path go to SLVT one at a time, from the register
#    up through its clock gates, each kept only if it brings that register
#    1 ps nearer the mean. The flavours share size and pins, so no wire
#    changes. Clock gates keep their flavour (ICG* is in the flow's don't-use
#    list).
#    On the sixth pass, four stepper registers behind the gate
#    u_stepper.u_next_gate and two tree-builder delay buffers read 53.6 ps
#    after the mean at SS (limit 50).

source $::env(WRP_TCL)/setup.tcl
source $::env(WRP_TCL)/port_skew.tcl

set eco_clock_block [ord::get_db_block]
set eco_clock_slew $::env(WRP_ECO_CLOCK_SLEW)
set eco_port_late [expr {$::env(WRP_ECO_PORT_LATE) * 1e-12}]

proc wrp_eco_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The first net above a clock net whose driver is not a buffer
proc wrp_eco_clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [wrp_eco_net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc wrp_eco_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        utl::error FLW 984 "no timing pin $name"
    }
    return $pin
}

# Offsets from the clock's mean at the slow corner (seconds), by db pin name
proc wrp_eco_clock_offsets {} {
    set offsets {}
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure [get_name $clock]] name pins means
        if {![dict exists $means slow]} {
            continue
        }
        set mean [dict get $means slow]
        dict for {pin corners} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "" || $iterm eq "NULL"} {
                continue
            }
            dict set offsets "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                [list [expr {[dict get $corners slow] - $mean}] $name]
        }
    }
    return $offsets
}

proc wrp_eco_register {inst} {
    return [expr {[string match SDF* [[$inst getMaster] getName]] && ![wrp_spare $inst]}]
}

# 1. Clock pin slew
set offsets [wrp_eco_clock_offsets]
set slow_pins {}
set leaf_nets {}
foreach inst [$eco_clock_block getInsts] {
    if {![wrp_eco_register $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    dict set leaf_nets [$net getName] 1
    set slew [get_property [wrp_eco_pin $clock_pin] slew_max]
    if {$slew > $eco_clock_slew} {
        lappend slow_pins [list $clock_pin $slew]
    }
}

# Leaf nets that may take another register: {net root sinks {x y ...}}
set leaves {}
foreach name [dict keys $leaf_nets] {
    set net [$eco_clock_block findNet $name]
    set driver [wrp_eco_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set usable 1
    set points {}
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} {
            continue
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![wrp_eco_register $inst] || ![dict exists $offsets $pin_name]
                || [get_property [wrp_eco_pin $iterm] slew_max] > $eco_clock_slew / 2.0} {
            set usable 0
            break
        }
        lappend points {*}[lrange [$iterm getAvgXY] 1 2]
        set sum [expr {$sum + [lindex [dict get $offsets $pin_name] 0]}]
        incr count
    }
    if {!$usable || !$count || $count > 15 || abs($sum / $count) > 25e-12} {
        continue
    }
    lappend leaves [list $net [wrp_eco_clock_root $net] $points]
}

set moves {}
foreach entry $slow_pins {
    lassign $entry clock_pin slew
    set net [$clock_pin getNet]
    set root [wrp_eco_clock_root $net]
    lassign [$clock_pin getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf leaf_net leaf_root points
        if {$leaf_root ne $root || $leaf_net eq $net} {
            continue
        }
        foreach {px py} $points {
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf_net
                set best_distance $distance
            }
        }
    }
    set name "[[$clock_pin getInst] getName]/CLK"
    if {$best eq ""} {
        utl::warn FLW 985 [format "%s: %.1f ps of clock slew at the slow corner and no leaf of its tree to move to" $name $slew]
        continue
    }
    lappend moves [list $clock_pin $net $best]
    utl::info FLW 986 [format "%s: %.1f ps of clock slew at the slow corner on %s; to %s, whose nearest register is %.1f um away" \
        $name $slew [$net getName] [$best getName] [wrp_um $best_distance]]
}

if {[llength $moves]} {
    source $::env(WRP_TCL)/grt_pre.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental -allow_congestion
    set touched {}
    foreach move $moves {
        lassign $move clock_pin old new
        $clock_pin disconnect
        $clock_pin connect $new
        dict set touched [$old getName] $old
        dict set touched [$new getName] $new
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_clock_drc.rpt -verbose 1 \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
    if {[env_var_exists_and_non_empty OR_SEED]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$route_args
    utl::info FLW 987 "[llength $moves] clock pins moved, [dict size $touched] nets routed again"

    # Extraction as in the final report, read at both corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_0_eco_clock.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_clock.spef
    }
    foreach move $moves {
        lassign $move clock_pin
        utl::info FLW 988 [format "%s: %.1f ps of clock slew at the slow corner after routing" \
            "[[$clock_pin getInst] getName]/CLK" [get_property [wrp_eco_pin $clock_pin] slew_max]]
    }
} else {
    utl::info FLW 987 "no register clock pin over $eco_clock_slew ps of slew at the slow corner"
}

# 2. Port registers' clock arrival
set registers [wrp_port_registers]
proc wrp_eco_latest_port {registers skip} {
    set worst ""
    dict for {pin_name entry} [wrp_eco_clock_offsets] {
        lassign $entry offset clock
        regsub {/[^/]*$} $pin_name "" inst_name
        if {[dict exists $skip $inst_name] || ![dict exists $registers [string map {\\ ""} $inst_name]]} {
            continue
        }
        if {$worst eq "" || $offset > [lindex $worst 1]} {
            set worst [list $pin_name $offset $clock]
        }
    }
    return $worst
}

proc wrp_eco_offset_of {pin_name} {
    set offsets [wrp_eco_clock_offsets]
    return [lindex [dict get $offsets $pin_name] 0]
}

set clock_swaps {}
set tried {}
set skip {}
set start [wrp_eco_latest_port $registers {}]
for {set step 0} {$step < 40} {incr step} {
    lassign [wrp_eco_latest_port $registers $skip] pin_name offset clock
    if {$pin_name eq "" || $offset <= $eco_port_late} {
        break
    }
    regsub {/[^/]*$} $pin_name "" inst_name
    set net [[[$eco_clock_block findInst $inst_name] findITerm CLK] getNet]
    set swapped_one 0
    for {set depth 0} {$depth < 32 && !$swapped_one && $net ne "NULL"} {incr depth} {
        set driver [wrp_eco_net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![string match BUF* [$master getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
        if {[dict exists $tried [$inst getName]]} {
            continue
        }
        dict set tried [$inst getName] 1
        set faster [wrp_eco_faster $master $dont_use]
        if {$faster eq ""} {
            continue
        }
        $inst swapMaster $faster
        set after [wrp_eco_offset_of $pin_name]
        if {$after < $offset - 1e-12} {
            dict set clock_swaps [$inst getName] [$master getName]
            utl::info FLW 989 [format "%s: %s to SLVT, %s %+.1f -> %+.1f ps off the mean" [$inst getName] \
                [$master getName] $pin_name [expr {$offset * 1e12}] [expr {$after * 1e12}]]
            set swapped_one 1
        } else {
            $inst swapMaster $master
        }
    }
    if {!$swapped_one} {
        dict set skip $inst_name 1
        utl::warn FLW 990 [format "%s stays %+.1f ps off the mean: no buffer left on its clock path" \
            $pin_name [expr {$offset * 1e12}]]
    }
}
set end [wrp_eco_latest_port $registers {}]
set earliest ""
dict for {pin_name entry} [wrp_eco_clock_offsets] {
    regsub {/[^/]*$} $pin_name "" inst_name
    if {[dict exists $registers [string map {\\ ""} $inst_name]]
            && ($earliest eq "" || [lindex $entry 0] < [lindex $earliest 1])} {
        set earliest [list $pin_name [lindex $entry 0]]
    }
}
utl::info FLW 991 [format "port registers: latest %+.1f ps off the mean at the slow corner before, %+.1f after (%s), earliest %+.1f (%s); %d clock buffers to SLVT" \
    [expr {[lindex $start 1] * 1e12}] [expr {[lindex $end 1] * 1e12}] [lindex $end 0] \
    [expr {[lindex $earliest 1] * 1e12}] [lindex $earliest 0] [dict size $clock_swaps]]
