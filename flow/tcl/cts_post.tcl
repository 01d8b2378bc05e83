# After the clock tree

source $::env(WRP_TCL)/setup.tcl
source $::env(WRP_TCL)/repair.tcl

set block [ord::get_db_block]

# Leaf buffers of the register tree
# A leaf is a buffer that drives flops reached from a clock port without a
# clock gate.
set leaves {}
set seen {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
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

# Macro clock pins onto the register tree
# Each pin gets a buffer of its own, fed by the net that feeds the nearest
# leaf buffer, so that it sees a leaf's latency. Hung on a leaf net itself,
# a bank's 25 fF pin and its wire slowed that leaf by up to 90 ps, and the
# leaf's flops then launched late into the whole stepper loop.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set count 0
foreach entry $::wrp_macro_clock_pins {
    lassign $entry iterm port
    lassign [$iterm getAvgXY] found x y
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
        utl::error FLW 941 "no register-tree leaf of $port for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$count"]
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x + 1000}] $y
    $buffer setPlacementStatus PLACED
    incr count
}
utl::info FLW 942 "$count macro clock pins hung on the register tree, each with its own buffer"

# Constraints with the built tree
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(WRP_SDC)
estimate_parasitics -placement

source $::env(WRP_TCL)/scan_reorder.tcl
estimate_parasitics -placement

wrp_repair_round
