# wrp functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# Test controls
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so resets open the clock gates and cross between the domains.
set_case_analysis 0 [get_ports scan_mode]

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival hclk]

# AXI4 read master
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_arcache[*] m_axi_arprot[*] m_axi_rready}]
set_input_delay {*}$core_outside -max 450 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 450 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# AXI4-Stream out
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$core_outside -max 400 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 400 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Sideband and core reset
set sideband_inputs [get_ports {sb_frame_start sb_eye core_rst_n}]
set sideband_outputs [get_ports {sb_region_swap sb_frame_done}]
set_input_delay {*}$core_outside -max 500 $sideband_inputs
set_input_delay {*}$core_outside -min 0 $sideband_inputs
set_output_delay {*}$core_outside -max 500 $sideband_outputs
set_output_delay {*}$core_outside -min 0 $sideband_outputs

# AHB-Lite slave and its reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$ahb_outside -max 1000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan ports
# The chains carry nothing in this mode, and scan_en low turns off the SI
# checks. The ports get 500 ps each way so that every port is constrained.
# Chains 0 to 13 are in core_clk and 14 and 15 in hclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set ahb_scan_inputs [get_ports {scan_in[14] scan_in[15]}]
set ahb_scan_outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ahb_outside -max 500 $ahb_scan_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_scan_inputs
set_output_delay {*}$ahb_outside -max 500 $ahb_scan_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_scan_outputs

# Clock domain crossings
# The two clocks are unrelated. Every crossing enters a wrp_sync, or is data
# that a handshake through one holds still until it is read. Each is bounded
# to one core_clk period with clock latency left out, and its hold check,
# which means nothing between unrelated clocks, is dropped.
set core_sync_first [get_cells {u_cfg_sync.u_copy_ack_sync.stage1_reg* u_cfg_sync.u_mesh_req_sync.stage1_reg*
    u_cfg_sync.u_ahb_reset_sync.stage1_reg*}]
set ahb_sync_first [get_cells {u_cfg_sync.u_copy_req_sync.stage1_reg* u_cfg_sync.u_mesh_ack_sync.stage1_reg*
    u_cfg_sync.u_core_reset_sync.stage1_reg* u_cfg_sync.u_status_sync.stage1_reg*}]
set ahb_held [get_cells {u_ahb.pending_cfg* u_ahb.gen_staging*part_reg* u_ahb.dp_word* u_ahb.dp_hwrite*
    u_cfg_sync.grant_reg*}]
set core_held [get_cells u_cfg_sync.rdata_part_reg*]

# copy_ack and mesh_req enter the core through synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $core_sync_first
# Their first stages capture either value.
set_false_path -hold -from [get_clocks hclk] -to $core_sync_first

# copy_req, mesh_ack, the core reset flag and the core status enter hclk through synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $ahb_sync_first
# Their first stages capture either value.
set_false_path -hold -from [get_clocks core_clk] -to $ahb_sync_first

# The AHB reset reaches the core's reset flag through a synchronizer. Its bound adds one
# core_clk period to the 1000 ps that the port's budget leaves outside the block.
set_max_delay 2000 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_cells u_cfg_sync.u_ahb_reset_sync.stage1_reg*]

# The core reset reaches the AHB side's flag the same way. Its input delay counts from the
# registers' mean clock arrival, so the one-period bound above would leave nothing inside.
set_max_delay 2000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_cfg_sync.u_core_reset_sync.stage1_reg*]

# The pending snapshot, the mesh word with its address and part, and the grant bit stay
# still from the copy_req or mesh_req that the core answers until its copy_ack or mesh_ack.
set_max_delay 1000 -ignore_clock_latency -from $ahb_held -to [get_clocks core_clk]
# They do not change while the core samples them.
set_false_path -hold -from $ahb_held -to [get_clocks core_clk]

# The mesh read word is held from its capture until mesh_ack reaches hclk.
set_max_delay 1000 -ignore_clock_latency -from $core_held -to [get_clocks hclk]
# It does not change while the AHB side samples it.
set_false_path -hold -from $core_held -to [get_clocks hclk]
