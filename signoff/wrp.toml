include = "signoff/wrp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/wrp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wrp/$signed/6_final.odb"
gds = "build/flow/results/asap7/wrp/$signed/6_final.gds"

[vars]
signed = "eco"

[[mode]]
name = "func"
sdc = ["constraints/wrp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wrp_shift.sdc"]

# tile-buffer bank: the kit's Verilog model has other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# In functional mode the scan ports carry no traffic (scan_en is 0), but scan_out still
# shows the last flop of each chain; they get the sideband's budget there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Constant outputs and unread inputs (interface description, Ports)
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "every read burst starts on a 32-byte beat, so the low address bits are zero"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "a burst is at most 6 beats, so its length fits in three bits"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[30]", "m_axis_tdata[31]", "m_axis_tdata[62]", "m_axis_tdata[63]",
         "m_axis_tdata[94]", "m_axis_tdata[95]", "m_axis_tdata[126]", "m_axis_tdata[127]"]
reason = "each 32-bit pixel lane carries RGB 10:10:10 with its top two bits zero"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word accesses are accepted, and HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[30]", "m_axi_rdata[31]", "m_axi_rdata[62]", "m_axi_rdata[63]",
         "m_axi_rdata[94]", "m_axi_rdata[95]", "m_axi_rdata[126]", "m_axi_rdata[127]",
         "m_axi_rdata[158]", "m_axi_rdata[159]", "m_axi_rdata[190]", "m_axi_rdata[191]",
         "m_axi_rdata[222]", "m_axi_rdata[223]", "m_axi_rdata[254]", "m_axi_rdata[255]"]
reason = "source pixels are RGB 10:10:10 in 32-bit words, whose top two bits are unused"

# Clock-domain crossings (specification, Clocks, resets and modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.copy_req", "u_cfg_sync.copy_ack_reg", "u_cfg_sync.mesh_req", "u_cfg_sync.mesh_ack"]
reason = "four-phase handshake levels of the copy and mesh access, held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame.frame_busy", "u_frame.frame_eye", "u_frame.axi_error_flag", "u_frame.overrun_flag",
        "u_frame.box_overflow_flag", "u_frame.config_valid", "u_frame.stream_stall_flag"]
reason = "core status levels and sticky flags read by software through CORE_STATUS; each bit is read alone"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_cfg_sync.u_core_reset_sync.stage1_reg"]
modes = ["func"]
reason = "the AHB side sees the core reset only through a two-stage flag synchroniser"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_cfg_sync.u_ahb_reset_sync.stage1_reg"]
modes = ["func"]
reason = "the core sees the AHB reset only through a two-stage flag synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.pending_cfg", "u_cfg_sync.grant_reg"]
reason = "the pending snapshot and the grant bit are held while copy_ack is high and taken into the core only after copy_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.dp_hwrite", "u_ahb.dp_word", "u_ahb.gen_staging[*].part_reg"]
reason = "mesh address, direction and write data are held while mesh_req is high and used by the core only after mesh_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.rdata_part_reg"]
reason = "mesh read data is held while mesh_ack is high and taken on the AHB side only after mesh_ack_sync"

# Power on the reference workload (release 1.1): at most 64 mW, and the standard
# cells no higher than release 1.0's 23.17 mW
[[goal]]
figure = "power_mw"
max = 64

[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 23.17
