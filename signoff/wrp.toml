include = "signoff/wrp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/wrp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wrp/base/6_final.odb"
gds = "build/flow/results/asap7/wrp/base/6_final.gds"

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
