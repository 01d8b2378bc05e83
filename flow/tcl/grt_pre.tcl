# Before global routing
# The stock 25% reduction on every layer left single-track overflow where the
# former hclk region and the AXI pins met, at 27% usage overall. The upper layers
# have room, so we reduce them less.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
