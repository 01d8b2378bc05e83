# Scan chains reordered by clock arrival, after the tree
#
# Stitched by location alone, a chain hops between leaves of the tree at
# every other flop, and hold repair then put over 3,000 buffers on SI pins.
# We keep each chain's flops and ports, and walk them leaf by leaf.
# Sourced after the SDC with propagated clocks and placement parasitics.

set block [ord::get_db_block]

# The next SI pin on a net, through the port buffers and the buffers that
# placement repair put on flop outputs. Returns the flop and the SI pin's net.
proc wrp_next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list [$iterm getInst] $net]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set found [wrp_next_scan_input [[[$iterm getInst] findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# The pin where a chain's end joins the path to scan_out: the input of the
# first buffer from which that path serves the port alone, or the port. A
# buffer that also drives functional loads stays with its flop.
proc wrp_scan_out_sink {port} {
    set sink $port
    set net [$port getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
            || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
            return $sink
        }
        set sink [$driver findITerm A]
        set net [$sink getNet]
    }
}

proc wrp_reaches {net pin} {
    if {[$pin getNet] eq $net} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]
            && [wrp_reaches [[[$iterm getInst] findITerm Y] getNet] $pin]} {
            return 1
        }
    }
    return 0
}

set moved 0
for {set index 0} {$index < 16} {incr index} {
    set members {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set head ""
    while {[set found [wrp_next_scan_input $net]] ne ""} {
        lassign $found inst si_net
        if {$head eq ""} {
            set head $si_net
        }
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
    }
    set tail [wrp_scan_out_sink [$block findBTerm "scan_out\[$index\]"]]
    if {$head eq "" || ![wrp_reaches $net $tail]} {
        utl::error FLW 960 "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
    }

    # Members by leaf net, latest leaf first
    # Only flops on one leaf share their whole clock path. Between leaves the
    # derates of the unshared part alone ate the flop's clock-to-output delay
    # at the fast corner, so we change leaves as seldom as we can, and only
    # from a later leaf to an earlier one.
    set groups {}
    foreach inst $members {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ranked {}
    dict for {leaf insts} $groups {
        set sum 0.0
        foreach inst $insts {
            set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
            if {$arrival eq "" || ![string is double $arrival]} {
                utl::error FLW 961 "no clock arrival at [$inst getName]/CLK"
            }
            set sum [expr {$sum + $arrival}]
        }
        lappend ranked [list $leaf [expr {$sum / [llength $insts]}]]
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]

    # Nearest neighbour within each leaf, starting near scan_in
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set x [[$scan_in getBBox] xMin]
    set y [[$scan_in getBBox] yMin]
    set order {}
    foreach entry $ranked {
        set pool {}
        foreach inst [dict get $groups [lindex $entry 0]] {
            lassign [$inst getLocation] ix iy
            lappend pool [list $inst $ix $iy]
        }
        while {[llength $pool]} {
            set best 0
            set best_distance ""
            set position 0
            foreach candidate $pool {
                set distance [expr {abs([lindex $candidate 1] - $x) + abs([lindex $candidate 2] - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $position
                    set best_distance $distance
                }
                incr position
            }
            lassign [lindex $pool $best] inst x y
            lappend order $inst
            set pool [lreplace $pool $best $best]
        }
    }

    # A chain never ends on a synchronizer's first stage.
    if {[string match {*_sync.stage1_reg*} [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Restitch
    set previous $head
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $previous} {
            $si disconnect
            $si connect $previous
            incr moved
        }
        set previous [[$inst findITerm QN] getNet]
    }
    if {[$tail getNet] ne $previous} {
        $tail disconnect
        $tail connect $previous
    }
    utl::info FLW 963 [format "chain %d: %d flops on %d leaves, mean arrivals %.0f..%.0f ps" $index [llength $order] \
        [llength $ranked] [lindex $ranked end 1] [lindex $ranked 0 1]]
}
utl::info FLW 964 "$moved scan inputs reconnected"
