# After the clock tree

source $::env(WRP_TCL)/setup.tcl
source $::env(WRP_TCL)/repair.tcl

# Macro clock pins onto the register tree
# Each pin joins the leaf net, reached by its own clock without a clock gate,
# whose leaf buffer stands nearest to the pin. Choosing by the nearest flop
# instead put up to 190 ps of wire between a leaf and a bank's clock pin, which
# left hold at the bank inputs unrepairable.
set block [ord::get_db_block]
set leaves {}
set seen {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    if {![wrp_clock_gated $clock_pin]} {
        set driver ""
        foreach net_pin [$net getITerms] {
            if {[$net_pin isOutputSignal]} {
                set driver $net_pin
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        lappend leaves [list $net [wrp_clock_port $clock_pin] $x $y]
    }
}

foreach entry $::wrp_macro_clock_pins {
    lassign $entry iterm port
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_port leaf_x leaf_y
        if {$leaf_port ne $port} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 941 "no register-tree leaf of $port for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
}
utl::info FLW 942 "[llength $::wrp_macro_clock_pins] macro clock pins hung on the register tree"

# Constraints with the built tree
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(WRP_SDC)

estimate_parasitics -placement
wrp_repair_round
