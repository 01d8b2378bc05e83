# Macro placement
#
# Data flows west to east. The mesh RAM sits in the north-west corner, pins
# east (MY) toward the scheduler between it and the banks, and the AXI pins
# come in on the west edge below it. The mesh blocks M1 to M4, so a strip west
# of it would send the whole read data path east over it on M6. The eight
# tile-buffer banks stand in two rows of four in the middle third, row 0 flush
# north and row 1 flush south, pins east (MY) into channels of at least 8 um.

source $::env(WRP_TCL)/setup.tcl

set block [ord::get_db_block]
lassign [wrp_find_macros] banks mesh

set core [$block getCoreArea]
set core_left [wrp_um [$core xMin]]
set core_bottom [wrp_um [$core yMin]]
set core_right [wrp_um [$core xMax]]
set core_top [wrp_um [$core yMax]]
set core_width [expr {$core_right - $core_left}]

set bank_master [[dict get $banks 0] getMaster]
set bank_width [wrp_um [$bank_master getWidth]]
set bank_height [wrp_um [$bank_master getHeight]]

# Bank columns
# The group of four banks and four channels is centred on the core, so the
# last channel opens into the east third.
set channel 8.2
set column_pitch [expr {$bank_width + $channel}]
set group_left [expr {$core_left + ($core_width - 4 * $column_pitch) / 2.0}]

dict for {index inst} $banks {
    set row [expr {$index / 4}]
    set column [expr {$index % 4}]
    set x [expr {$group_left + $column * $column_pitch}]
    if {$row == 0} {
        wrp_place_macro $inst $x [expr {$core_top - $bank_height}] MY north
    } else {
        wrp_place_macro $inst $x $core_bottom MY south
    }
}

# Mesh RAM
set mesh_height [wrp_um [[$mesh getMaster] getHeight]]
wrp_place_macro $mesh $core_left [expr {$core_top - $mesh_height}] MY north

# Report where they landed
foreach inst [concat [dict values $banks] [list $mesh]] {
    set box [$inst getBBox]
    utl::info FLW 920 [format "%-28s %-3s x %7.3f..%7.3f y %7.3f..%7.3f" [$inst getName] [$inst getOrient] \
        [wrp_um [$box xMin]] [wrp_um [$box xMax]] [wrp_um [$box yMin]] [wrp_um [$box yMax]]]
}
