# CORE_STATUS[6] STREAM_STALL, release 1.2.1, on release 1.2's signed database
#
# RTL change (rtl/wrp_frame_ctrl.v, rtl/wrp_config_sync.v, rtl/wrp_ahb_slave.v, rtl/wrp.v):
#   u_frame.stream_stall_flag    set while m_axis_tvalid & ~m_axis_tready, cleared like the
#                                error flags (core reset or a frame taken)
#   u_status_sync                one more bit through both stages (hclk)
#   register_data[6]             CORE_STATUS reads the synchronized flag
#
# Each line moves one pin from its net (for a spare, the group's tie net) to another.
# 'net' declares a new net. Nets of the synthesized design keep their names.

# Stall term beside the stream pins (group 41): stall_n = ~(tvalid & ~tready)
net eco_tready_n
net eco_stall_n_0
connect spare_g41_inv_0 A net884                      # m_axis_tready after its input buffer
connect spare_g41_inv_0 Y eco_tready_n
connect spare_g41_nand2_0 A net1111                   # m_axis_tvalid ahead of its output buffer
connect spare_g41_nand2_0 B eco_tready_n
connect spare_g41_nand2_0 Y eco_stall_n_0

# Repeaters across the block to frame control in the south-west, about 55 um apart
net eco_stall_n_1
net eco_stall_n_2
net eco_stall_n_3
net eco_stall_n_4
connect spare_g41_buf_0 A eco_stall_n_0
connect spare_g41_buf_0 Y eco_stall_n_1
connect spare_g32_buf_0 A eco_stall_n_1
connect spare_g32_buf_0 Y eco_stall_n_2
connect spare_g20_buf_0 A eco_stall_n_2
connect spare_g20_buf_0 Y eco_stall_n_3
connect spare_g17_buf_0 A eco_stall_n_3
connect spare_g17_buf_0 Y eco_stall_n_4

# Sticky flag (group 1, beside the clear), as u_frame's error flags are built:
# next = ~((stall_n & flag_n) | clear), clear = ~(core_rst_n & ~take) on net _064967_
net eco_stream_stall_next
net eco_stream_stall_qn
net u_frame.stream_stall_flag
connect spare_g01_aoi21_0 A1 eco_stall_n_4
connect spare_g01_aoi21_0 A2 eco_stream_stall_qn
connect spare_g01_aoi21_0 B _064967_
connect spare_g01_aoi21_0 Y eco_stream_stall_next
connect spare_g01_dff_0 D eco_stream_stall_next
connect spare_g01_dff_0 CLK clknet_leaf_122_core_clk_regs
connect spare_g01_dff_0 QN eco_stream_stall_qn
connect spare_g01_inv_0 A eco_stream_stall_qn
connect spare_g01_inv_0 Y u_frame.stream_stall_flag

# Two-stage synchronizer into hclk (group 9), both stages on one leaf of the
# hclk register tree, as u_status_sync's other bits
net eco_status_sync1_qn
net u_cfg_sync.u_status_sync.stage1_reg\[6\]
net eco_status_sync2_qn
connect spare_g09_dff_0 D u_frame.stream_stall_flag
connect spare_g09_dff_0 CLK clknet_2_3__leaf_hclk_regs
connect spare_g09_dff_0 QN eco_status_sync1_qn
connect spare_g09_inv_0 A eco_status_sync1_qn
connect spare_g09_inv_0 Y u_cfg_sync.u_status_sync.stage1_reg\[6\]
connect spare_g09_dff_1 D u_cfg_sync.u_status_sync.stage1_reg\[6\]
connect spare_g09_dff_1 CLK clknet_2_3__leaf_hclk_regs
connect spare_g09_dff_1 QN eco_status_sync2_qn

# Read data bit 6: one more term in the AND that _106295_ (AOI21) inverts onto
# ahb_hrdata[6]. _047219_ is low when dp_word selects CORE_STATUS, and it serves
# bits 0 to 5 the same way.
net eco_status_term_n
net eco_hrdata6_terms
connect spare_g09_or2_0 A eco_status_sync2_qn
connect spare_g09_or2_0 B _047219_
connect spare_g09_or2_0 Y eco_status_term_n
connect spare_g01_and2_0 A _047205_
connect spare_g01_and2_0 B eco_status_term_n
connect spare_g01_and2_0 Y eco_hrdata6_terms
connect _106295_ A2 eco_hrdata6_terms
