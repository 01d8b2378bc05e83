# After the clock tree

source $::env(WRP_TCL)/setup.tcl
source $::env(WRP_TCL)/repair.tcl

# Far sinks
# The tree builder leaves a few registers far from the buffer that clocks them
# (63 um for one fill register in the second pass, 122 ps of clock slew at TT).
# Each register more than 20 um from its clock buffer moves to the nearest buffer
# of the same tree that already clocks registers, if that one is nearer.
proc wrp_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc wrp_tree_root {inst} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set driver [wrp_clock_driver [$input getNet]]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return [[$input getNet] getName]
        }
        set inst [$driver getInst]
    }
    return ""
}

proc wrp_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {double(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set block [ord::get_db_block]
set taps {}
set far {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [wrp_spare $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set driver [wrp_clock_driver [$clock_pin getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set root [wrp_tree_root [$driver getInst]]
    if {![dict exists $taps $root [$driver getInst]]} {
        dict set taps $root [$driver getInst] $driver
    }
    if {[wrp_distance $clock_pin $driver] > 20.0} {
        lappend far [list $clock_pin $driver $root]
    }
}
set moved 0
foreach entry $far {
    lassign $entry clock_pin driver root
    set best $driver
    set best_distance [wrp_distance $clock_pin $driver]
    dict for {tap output} [dict get $taps $root] {
        set distance [wrp_distance $clock_pin $output]
        if {$distance < $best_distance && [llength [[$output getNet] getITerms]] <= 16} {
            set best $output
            set best_distance $distance
        }
    }
    if {$best ne $driver} {
        $clock_pin disconnect
        $clock_pin connect [$best getNet]
        incr moved
    }
}
utl::info FLW 943 "[llength $far] registers over 20 um from their clock buffer, $moved moved to a nearer buffer of their tree"

# A register still over 25 um away gets a buffer of its own half way along,
# fed from the net that feeds its clock buffer, so that it stays at that
# buffer's level of the tree. Fed from the buffer's own net, such a register
# was one level deeper, and four of them were the latest port registers of
# the third pass (up to 59.5 ps after the mean at SS).
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
foreach entry $far {
    lassign $entry clock_pin
    set driver [wrp_clock_driver [$clock_pin getNet]]
    if {[wrp_distance $clock_pin $driver] <= 25.0} {
        continue
    }
    lassign [$clock_pin getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set source_net [[[$driver getInst] findITerm A] getNet]
    if {$source_net eq "NULL"} {
        set source_net [$driver getNet]
    }
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_far_$count"]
    set net [odb::dbNet_create $block "clknet_far_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
    $buffer setPlacementStatus PLACED
    incr count
}
utl::info FLW 944 "$count far registers got a clock buffer of their own"

# Leaf buffers of the register tree
# A leaf is a buffer that drives flops reached from a clock port without a
# clock gate.
set leaves {}
set seen {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [wrp_spare $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {[dict exists $seen [$net getName]] || [wrp_clock_gated $clock_pin]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach net_pin [$net getITerms] {
        if {[$net_pin isOutputSignal]} {
            lassign [$net_pin getAvgXY] found x y
            lappend leaves [list [$net_pin getInst] [wrp_clock_port $clock_pin] $x $y]
        }
    }
}

# Macro clock gates onto the register tree
# Each gate takes the net that feeds the leaf buffer nearest its macro pin, so
# that the macro sees a leaf's latency, and stands beside the pin. Hung on a
# leaf net itself, a bank's 25 fF pin and its wire slowed that leaf by up to
# 90 ps, and the leaf's flops then launched late into the whole stepper loop.
set count 0
foreach entry $::wrp_macro_clock_pins {
    lassign $entry gate_clock port macro_pin
    lassign [$macro_pin getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf leaf_inst leaf_port leaf_x leaf_y
        if {$leaf_port ne $port} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 941 "no register-tree leaf of $port for [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
    }
    set gate [$gate_clock getInst]
    $gate_clock connect [[$best findITerm A] getNet]
    $gate setLocation [expr {$x + 1000}] $y
    $gate setPlacementStatus PLACED
    incr count
}
utl::info FLW 942 "$count macro clock gates hung on the register tree beside their pins"

# Registers on inner nets of the tree
# A register whose clock net also feeds clock buffers or gates sits on an
# inner net, which can run long once the macro gates hang on it. In the sixth
# pass u_sched.iss_yr[2] shared a level-4 net with four leaf buffers and three
# macro gates up to 88 um from its driver: 80.0 ps of clock slew at TT after
# routing (limit 60). Each such register moves to the nearest net of the same
# tree (the same net above its buffers, so behind the same clock gates) that
# clocks only registers, at most 15 of them.
proc wrp_leaf_only {net} {
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} {
            continue
        }
        if {![string match SDF* [[$inst getMaster] getName]] || [wrp_spare $inst]} {
            return 0
        }
        incr registers
    }
    return $registers
}

set leaf_nets {}
set inner {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [wrp_spare $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set driver [wrp_clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set registers [wrp_leaf_only $net]
    if {$registers} {
        if {$registers <= 15} {
            dict set leaf_nets [$net getName] [list $net [wrp_tree_root [$driver getInst]]]
        }
    } else {
        lappend inner [list $clock_pin [wrp_tree_root [$driver getInst]]]
    }
}
set moved 0
foreach entry $inner {
    lassign $entry clock_pin root
    set best ""
    dict for {name leaf} $leaf_nets {
        lassign $leaf net leaf_root
        if {$leaf_root ne $root} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
                continue
            }
            set distance [wrp_distance $clock_pin $iterm]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    set name "[[$clock_pin getInst] getName]/CLK"
    if {$best eq ""} {
        utl::warn FLW 935 "$name stays on the inner clock net [[$clock_pin getNet] getName]: no leaf of its tree"
        continue
    }
    utl::info FLW 936 [format "%s: from the inner clock net %s to %s, %.1f um from its nearest register" \
        $name [[$clock_pin getNet] getName] [$best getName] $best_distance]
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
}
utl::info FLW 937 "[llength $inner] registers on inner clock nets, $moved moved to a leaf of their tree"

# Constraints with the built tree
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(WRP_SDC)
estimate_parasitics -placement

source $::env(WRP_TCL)/scan_reorder.tcl
estimate_parasitics -placement

wrp_repair_round

# Port registers near the mean clock arrival
# Judged after the repair round's legalisation: on the fourth pass's first
# try, judged before it, no port register read over +43.4 ps here, and the
# capture gate's read +59.6 ps on the stage's database.
source $::env(WRP_TCL)/port_skew.tcl
wrp_balance_port_registers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
wrp_repair_round
wrp_report_port_spread
