# One scan chain cut in the middle: a flop's SI goes to a new tie-low cell.

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
set flops [lsort $flops]
set victim [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_broken_tie]
set tie_net [odb::dbNet_create $block scan_broken_low]
[$tie findITerm L] connect $tie_net
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect $tie_net
puts "scan_broken: SI of [$victim getName] tied low"
