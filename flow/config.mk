# ORFS design configuration of wrp, read by the stock Makefile through flow/flow.mk.
# WRP_ROOT (the checkout) and VERILOG_FILES come from flow/flow.mk.

# Design
export PLATFORM        = asap7
export DESIGN_NAME     = wrp
export DESIGN_NICKNAME = wrp
export SDC_FILE        = $(WRP_ROOT)/flow/wrp_flow.sdc
export WRP_ROOT

# The stages erase SDC_FILE, and the hooks re-read the constraints after the tree.
export WRP_SDC         = $(WRP_ROOT)/flow/wrp_flow.sdc
export WRP_TCL         = $(WRP_ROOT)/flow/tcl

# Libraries and corners
# LVT comes first, so flops, tie cells, hold and clock buffers are LVT. ABC
# takes RVT off the critical paths and SLVT on them; the specification allows
# at most 35% SLVT cells.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib \
                         $(LIB_DIR)/fakeram_256x128.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Signals use M2 to M7. M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Repair margins
# Slews and setup are repaired on estimated parasitics, and the first full pass
# read up to 0.11 ns more slew and 36 ps less setup slack at SS once extracted.
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 10
export SETUP_SLACK_MARGIN = 30

include $(WRP_ROOT)/flow/stages/synth.mk
include $(WRP_ROOT)/flow/stages/floorplan.mk
include $(WRP_ROOT)/flow/stages/place.mk
include $(WRP_ROOT)/flow/stages/cts.mk
include $(WRP_ROOT)/flow/stages/route.mk
include $(WRP_ROOT)/flow/stages/final.mk
