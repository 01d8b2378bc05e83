# Clock fixes of the timing ECO, on the routed database
#
# Sourced by eco.tcl after the extracted parasitics are read, ahead of the
# data-path swaps, so that those see the final clock arrivals. Nothing here
# adds, moves or resizes a cell, or changes a wire.
#
# 1. Clock pin slew. The worst register clock pin's slew at the slow corner is
#    reported, and each pin over WRP_ECO_CLOCK_SLEW (ps) is warned of. The
#    ECO does not move it: the clock-tree stage keeps registers off inner
#    clock nets instead (cts_post.tcl). A trial that moved one clock pin
#    here, routed the two nets again and extracted the design in the same
#    session (release 1.2's first release run) wrote a database with 589
#    of its 129,690 patch shapes: extract_parasitics rewrites every net's
#    wire without them (the same 589 from the final stage's database alone).
#    Sign-off's drc, routing and lvs then failed on thousands of markers.
#    The ECO therefore never extracts before it writes its database.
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

# 1. Clock pin slew, read only
set worst_slew ""
foreach inst [$eco_clock_block getInsts] {
    if {![wrp_eco_register $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} {
        continue
    }
    set slew [get_property [wrp_eco_pin $clock_pin] slew_max]
    if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew "[$inst getName]/CLK"]
    }
    if {$slew > $eco_clock_slew} {
        utl::warn FLW 985 [format "%s: %.1f ps of clock slew at the slow corner (over %.0f); the ECO does not route" \
            "[$inst getName]/CLK" $slew $eco_clock_slew]
    }
}
utl::info FLW 987 [format "worst register clock pin slew at the slow corner: %.1f ps (%s)" {*}$worst_slew]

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
