# One scan flop that never shifts: its SE goes to a new tie-low cell. The chain
# stays whole, so only the simulation can see this fault.

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
set flops [lsort $flops]
set victim [$block findInst [lindex $flops [expr {[llength $flops] / 3}]]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_broken_tie]
set tie_net [odb::dbNet_create $block scan_broken_low]
[$tie findITerm L] connect $tie_net
[$victim findITerm SE] disconnect
[$victim findITerm SE] connect $tie_net
puts "scan_broken: SE of [$victim getName] tied low"
