# Constraints read again on the swapped netlist
#
# The scan swap rebuilds every flop, and OpenSTA drops a deleted cell from the
# exceptions that name it, so the SDC that the floorplan step writes keeps the
# crossing bounds without their cells. We read our constraints again on the
# swapped database and write them in its place, before any later step reads it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
read_sdc $::env(WRP_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_1_floorplan.sdc
