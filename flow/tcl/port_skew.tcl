# Port registers near their clock's mean arrival
#
# signoff holds each register on a port path within 50 ps of its clock's mean
# arrival at every corner (5% of the period on ASAP7; 'signoff help timing').
# The tree builder balances gated branches coarsely: in the third pass it put
# four delay buffers ahead of the read data capture gate
# (u_cfg_sync.u_capture_gate), and two of its registers arrived 60.3 ps after
# the mean at SS; two stepper registers behind far-sink buffers came 59.5 ps
# after it.
#
# After the tree and its first repair round, with placement parasitics, each
# port register more than
# 25 ps late at the slow corner is grouped with its neighbours on the same
# clock net, and each group gets a buffer of its own fed from a net higher in
# its branch (never above its clock gate, never the clock port's own net):
# the deepest one that brings the group within 15 ps of the mean, else the
# best one if it gains 5 ps. Trials run in rounds, all groups at once, each
# judged after a new estimate. A group still over 15 ps behind a clock gate
# then has the gate's clock input moved up past the single-fanout buffers
# ahead of it, one a round, while that helps. A port register more than
# 45 ps early gets a buffer of its own on its present net.
#
# On the third pass's clock-tree database (where this estimate read +59.9 ps
# for signoff's +60.3 at SS) the port registers of core_clk went from -42.3 to
# +59.9 ps off the mean to -43.2 to +37.3.

# Instance names of the port registers: those that a data input reaches, or
# that reach an output, with scan_en and scan_mode at 0 (the functional mode).
proc wrp_port_registers {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [$clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend inputs $port
        }
    }
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    set found {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        set inst [$pin instance]
        if {$inst ne "NULL" && [$inst is_leaf]} {
            dict set found [get_full_name $inst] 1
        }
    }
    unset_case_analysis [get_ports {scan_en scan_mode}]
    if {![dict size $found]} {
        utl::error FLW 947 "no port registers found"
    }
    return $found
}

proc wrp_net_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock arrival (seconds, slow corner, mean of early and late) at an instance pin
proc wrp_pin_arrival {iterm clock} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        utl::error FLW 948 "no timing pin $name"
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock slow]} {
        utl::error FLW 949 "no slow-corner arrival of $clock at $name"
    }
    return [dict get $times $clock slow]
}

# Groups of at most $size pins within $radius um of the group's first pin
proc wrp_pin_groups {iterms radius size} {
    set left [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}
    }}} $iterms]
    set groups {}
    while {[llength $left]} {
        set seed [lindex $left 0]
        lassign [$seed getAvgXY] found sx sy
        set group {}
        set rest {}
        foreach iterm $left {
            lassign [$iterm getAvgXY] found x y
            if {[llength $group] < $size && [wrp_um [expr {abs($x - $sx) + abs($y - $sy)}]] <= $radius} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        lappend groups $group
        set left $rest
    }
    return $groups
}

# Port registers' spread at the slow corner: {earliest latest count} in ps off the mean
proc wrp_port_spread {clock registers} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means slow]} {
        return {}
    }
    set mean [dict get $means slow]
    set low 0
    set high 0
    set count 0
    dict for {pin corners} $pins {
        if {![dict exists $registers [get_full_name [$pin instance]]]} {
            continue
        }
        set off [expr {([dict get $corners slow] - $mean) * 1e12}]
        set low [expr {min($low, $off)}]
        set high [expr {max($high, $off)}]
        incr count
    }
    return [list $low $high $count]
}

set ::wrp_port_late_limit   25e-12
set ::wrp_port_early_limit -45e-12
set ::wrp_port_target       15e-12

# Nets of a register's branch above its clock buffer, deepest first, up to its
# clock gate's output; never the clock port's own net.
proc wrp_branch_nets {iterm} {
    set nets {}
    set current [wrp_net_driver [$iterm getNet]]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$current eq "" || ![string match BUF* [[[$current getInst] getMaster] getName]]} {
            break
        }
        set net [[[$current getInst] findITerm A] getNet]
        set up [wrp_net_driver $net]
        if {$up eq ""} {
            break
        }
        lappend nets $net
        set current $up
    }
    return $nets
}

# The clock gate above a register, or ""
proc wrp_branch_gate {iterm} {
    set current [wrp_net_driver [$iterm getNet]]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$current eq ""} {
            return ""
        }
        set master [[[$current getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return [$current getInst]
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set current [wrp_net_driver [[[$current getInst] findITerm A] getNet]]
    }
    return ""
}

# Hang the pins on a new buffer at their centroid, fed from net; returns the buffer
proc wrp_hang {iterms source} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set index $::wrp_port_count
    incr ::wrp_port_count
    set buffer [odb::dbInst_create $block $master "clkbuf_port_$index"]
    set net [odb::dbNet_create $block "clknet_port_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc wrp_unhang {buffer iterms net} {
    set own [[$buffer findITerm Y] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $own
}

# Arrival off the mean of the latest pin of each group, in seconds, after a
# new estimate of the parasitics
proc wrp_groups_late {groups clock mean} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set result {}
    foreach group $groups {
        set late -1.0
        foreach iterm $group {
            set late [expr {max($late, [wrp_pin_arrival $iterm $clock] - $mean)}]
        }
        lappend result $late
    }
    return $result
}

# Late port registers, in groups of one clock net: each group in turn gets a
# buffer of its own on each net above it, deepest first, all groups in one
# round between estimates. A group keeps the first net that brings its latest
# register within the target, else the best one if that gains 5 ps. A group
# still over the target with a clock gate above it then has the gate's clock
# input moved up past the single-fanout buffers ahead of it (the tree
# builder's delay buffers), one a round, while that helps.
proc wrp_balance_groups {groups clock mean} {
    set count [llength $groups]
    if {!$count} {
        return
    }
    set nets {}
    set sources {}
    foreach group $groups {
        lappend nets [[lindex $group 0] getNet]
        lappend sources [wrp_branch_nets [lindex $group 0]]
    }
    set start [wrp_groups_late $groups $clock $mean]
    set best_late $start
    set best [lrepeat $count ""]
    set done [lrepeat $count 0]
    for {set round 0} {$round < 8} {incr round} {
        set trial {}
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $done $i] || $round >= [llength [lindex $sources $i]]} {
                continue
            }
            set source [lindex $sources $i $round]
            dict set trial $i [list [wrp_hang [lindex $groups $i] $source] $source]
        }
        if {![dict size $trial]} {
            break
        }
        set late [wrp_groups_late $groups $clock $mean]
        dict for {i entry} $trial {
            lassign $entry buffer source
            wrp_unhang $buffer [lindex $groups $i] [lindex $nets $i]
            if {[lindex $late $i] < [lindex $best_late $i]} {
                lset best_late $i [lindex $late $i]
                lset best $i $source
            }
            if {[lindex $late $i] <= $::wrp_port_target} {
                lset done $i 1
            }
        }
    }
    set gates {}
    for {set i 0} {$i < $count} {incr i} {
        set group [lindex $groups $i]
        set first [[[lindex $group 0] getInst] getName]
        set source [lindex $best $i]
        set gain [expr {[lindex $start $i] - [lindex $best_late $i]}]
        if {$source ne "" && ([lindex $best_late $i] <= $::wrp_port_target || $gain >= 5e-12)} {
            set buffer [wrp_hang $group $source]
            utl::info FLW 946 [format "%s and %d more: %+.1f ps off the mean, %+.1f with %s on %s" $first \
                [expr {[llength $group] - 1}] [expr {[lindex $start $i] * 1e12}] [expr {[lindex $best_late $i] * 1e12}] \
                [$buffer getName] [$source getName]]
        }
        if {[lindex $best_late $i] > $::wrp_port_target} {
            set gate [wrp_branch_gate [lindex $group 0]]
            if {$gate ne ""} {
                dict lappend gates [$gate getName] $i
            }
        }
    }
    set late [wrp_groups_late $groups $clock $mean]
    set block [ord::get_db_block]
    for {set step 0} {$step < 6 && [dict size $gates]} {incr step} {
        set moved {}
        dict for {gate_name members} $gates {
            set clock_pin [[$block findInst $gate_name] findITerm CLK]
            set old [$clock_pin getNet]
            set feed [wrp_net_driver $old]
            if {$feed eq "" || ![string match BUF* [[[$feed getInst] getMaster] getName]]
                || [llength [$old getITerms]] != 2} {
                continue
            }
            set up [[[$feed getInst] findITerm A] getNet]
            if {[wrp_net_driver $up] eq ""} {
                continue
            }
            $clock_pin disconnect
            $clock_pin connect $up
            dict set moved $gate_name [list $clock_pin $old $feed $members]
        }
        if {![dict size $moved]} {
            break
        }
        set now [wrp_groups_late $groups $clock $mean]
        set keep {}
        dict for {gate_name entry} $moved {
            lassign $entry clock_pin old feed members
            set before_worst -1.0
            set after_worst -1.0
            foreach i $members {
                set before_worst [expr {max($before_worst, [lindex $late $i])}]
                set after_worst [expr {max($after_worst, [lindex $now $i])}]
            }
            if {$after_worst < $before_worst - 2e-12} {
                set bypassed [[$feed getInst] getName]
                odb::dbInst_destroy [$feed getInst]
                odb::dbNet_destroy $old
                utl::info FLW 951 [format "%s: clock input moved above %s, its late port registers %+.1f -> %+.1f ps off the mean" \
                    $gate_name $bypassed [expr {$before_worst * 1e12}] [expr {$after_worst * 1e12}]]
                if {$after_worst > $::wrp_port_target} {
                    dict set keep $gate_name $members
                }
            } else {
                $clock_pin disconnect
                $clock_pin connect $old
                utl::info FLW 953 [format "%s: moving the clock input above %s gives %+.1f ps (was %+.1f); left" \
                    $gate_name [[$feed getInst] getName] [expr {$after_worst * 1e12}] [expr {$before_worst * 1e12}]]
            }
        }
        set gates $keep
        set late [wrp_groups_late $groups $clock $mean]
    }
}

proc wrp_balance_port_registers {} {
    set ::wrp_port_count 0
    set registers [wrp_port_registers]
    set clocks {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        lassign [::clock_arrival::measure $name] name pins means
        if {![dict exists $means slow]} {
            continue
        }
        lappend clocks $name
        set before($name) [wrp_port_spread $name $registers]
        set mean [dict get $means slow]
        set late {}
        set early {}
        dict for {pin corners} $pins {
            if {![dict exists $registers [get_full_name [$pin instance]]]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set off [expr {[dict get $corners slow] - $mean}]
            if {$off > $::wrp_port_late_limit} {
                dict lappend late [[$iterm getNet] getName] $iterm
            } elseif {$off < $::wrp_port_early_limit} {
                dict lappend early [[$iterm getNet] getName] $iterm
            }
        }
        set groups {}
        dict for {net_name iterms} $late {
            lappend groups {*}[wrp_pin_groups $iterms 20.0 8]
        }
        wrp_balance_groups $groups $name $mean
        dict for {net_name iterms} $early {
            set net [[ord::get_db_block] findNet $net_name]
            foreach group [wrp_pin_groups $iterms 20.0 8] {
                set buffer [wrp_hang $group $net]
                utl::info FLW 952 "[[[lindex $group 0] getInst] getName] and [expr {[llength $group] - 1}] more one level deeper on [$buffer getName]"
            }
        }
    }
    estimate_parasitics -placement
    foreach name $clocks {
        set after [wrp_port_spread $name $registers]
        utl::info FLW 944 [format "%s port registers at the slow corner: %.1f to %+.1f ps off the mean before, %.1f to %+.1f after (%d registers)" \
            $name {*}[lrange $before($name) 0 1] {*}$after]
    }
}

# The port registers' spread at the slow corner, for the log
proc wrp_report_port_spread {} {
    set registers [wrp_port_registers]
    foreach clock [all_clocks] {
        set spread [wrp_port_spread [get_name $clock] $registers]
        if {[llength $spread]} {
            utl::info FLW 954 [format "%s port registers at the slow corner after the stage: %.1f to %+.1f ps off the mean (%d registers)" \
                [get_name $clock] {*}$spread]
        }
    }
}
