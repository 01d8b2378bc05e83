# Passionflower-WRP, level wrp: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop is judged at the slow corner, with the stated macro powers
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x128 = 3.0

# clocks, by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# port budgets, by interface
[[timing.port]]
name = "m_axi_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "m_axis_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "sb_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "ahb_*"
modes = ["func", "shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# released synchronously to core_clk; ahb_hresetn falls under ahb_*
[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput on the reference frame
[[goal]]
figure = "bench_pixels_per_lane_cycle"
min = 0.8

# outline fixed at RTL freeze: die 187.11 x 125.28 um (ratio 1.49) at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 23441.2
