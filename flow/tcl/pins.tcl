# Pin placement by interface
#
# AXI read master on the west edge below the mesh RAM, and the stream on the
# east edge, where the data enters and leaves. Everything else is on the south
# edge, west of the south bank row: sideband, scan and the core reset at the
# west end, then core_clk, then the AHB slave and hclk under the hclk logic,
# which sits against the south bank row.

source $::env(WRP_TCL)/setup.tcl

set block [ord::get_db_block]
lassign [wrp_find_macros] banks mesh

set die [$block getDieArea]
set south_start [wrp_um [$die xMin]]
set south_end [wrp_um [$die xMax]]
dict for {index inst} $banks {
    set south_end [expr {min($south_end, [wrp_um [[$inst getBBox] xMin]])}]
}
set south_end [expr {$south_end - 2.0}]
set south_span [expr {$south_end - $south_start}]
foreach {group from to} {core 0.0 0.38 clock 0.40 0.44 ahb 0.46 1.0} {
    set region($group) [format "bottom:%.3f-%.3f" \
        [expr {$south_start + $from * $south_span}] [expr {$south_start + $to * $south_span}]]
}

# West and east edges
set west_top [expr {[wrp_um [[$mesh getBBox] yMin]] - 1.0}]
set_io_pin_constraint -pin_names [get_ports m_axi_*] -region [format "left:%.3f-%.3f" [wrp_um [$die yMin]] $west_top]
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:*

# South edge
set_io_pin_constraint -pin_names [get_ports {ahb_* hclk}] -region $region(ahb)
set_io_pin_constraint -pin_names [get_ports {sb_* scan_* core_rst_n}] -region $region(core)
set_io_pin_constraint -pin_names [get_ports core_clk] -region $region(clock)
