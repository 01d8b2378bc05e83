# Abstract LEF and netlists of the final layout

source [file join [file dirname [info script]] views_common.tcl]

set out [views_input WRP_VIEWS_OUT]
read_db [views_input WRP_VIEWS_ODB]
set block [ord::get_db_block]

# Abstract
# Every layer that the block uses is blocked over its whole area, and the
# supply pins are the M9 straps of the grid.
set lef $out/wrp.lef
file delete $lef
write_abstract_lef -bloat_occupied_layers $lef
views_written $lef

set channel [open $lef]
set text [read $channel]
close $channel
foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> body]} {
        error "$lef has no supply pin $net"
    }
    if {![regexp "USE $use ;" $body] || ![regexp {LAYER M9 ;\s+RECT} $body]} {
        error "$lef: pin $net is not a $use pin with shapes on M9"
    }
}
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
set pins [regexp -all -line {^  PIN } $text]
if {$pins != $signals + 2} {
    error "$lef has $pins pins, the block has $signals signal ports and two supplies"
}
puts "abstract: $pins pins, VDD and VSS on M9"

# Netlists
# wrp.v leaves out fill, decap and tap cells, which have no logic, and the
# supply connections. wrp_pg.v keeps every cell and its supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP.*)$} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr removed
    }
}

set netlist $out/wrp.v
file delete $netlist
write_verilog -remove_cells $physical $netlist
views_written $netlist

set netlist_pg $out/wrp_pg.v
file delete $netlist_pg
write_verilog -include_pwr_gnd $netlist_pg
views_written $netlist_pg
puts "netlists: [llength [$block getInsts]] instances, $removed of them physical only"
