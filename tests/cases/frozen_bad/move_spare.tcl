# A wrong metal ECO: one spare cell that the change list uses moved by one site
read_db $::env(WRP_FROZEN_GOOD)
set block [ord::get_db_block]
set inst [$block findInst spare_g01_dff_0]
if {$inst eq "NULL"} {
    error "spare_g01_dff_0 not found"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 54}] $y
$inst setPlacementStatus FIRM
write_db $::env(WRP_FROZEN_BAD)
