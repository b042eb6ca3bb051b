export DESIGN_NAME = cclm_lane
include $(dir $(DESIGN_CONFIG))../common.mk
export LEVEL_DIR = $(PROJECT_DIR)/flow/cclm_lane

# synthesis
ifeq ($(origin VERILOG_FILES), undefined)
export VERILOG_FILES := $(shell python3 $(PROJECT_DIR)/scripts/design_files.py cclm_lane)
endif
ifeq ($(strip $(VERILOG_FILES)),)
$(error no synthesis sources for $(DESIGN_NAME))
endif
export SDC_FILE = $(PROJECT_DIR)/sdc/cclm_lane_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# floorplan: outline in this file, macros and ports in floorplan.tcl, grid in pdn.tcl
#
# Trial outline, tall, with the ports on the 284 um east edge. The core must hold 1.16 x 19,200 um2 of placed
# cells (scan included, with the middle of the 8 to 24% growth that the tree and repair add) and 1,732 um2 of
# memories at the routed utilization of 54%:
#   (1.16 x 19,200 + 1,732) / 0.54 = 44,450 um2 = w x h
# The top is two lanes and the 46 um spine wide, and the 30 um south band, two lanes, the 10 um channel and a 2 um
# margin tall. A top of 1.7:1 then needs 42 + 2h = 1.7 x (2w + 46), so h = 1.7 w + 18.1. Both together give
# w = 156.4 um and h = 284 um, and a top of 358.8 x 610 um (1.70:1). The outline is fixed at RTL freeze.
# Note that the placed cells of this netlist measured 17,296 um2 (runs/lane-05), since the 19,200 um2 counted
# the memories and taps as well, so this outline is about 9% larger than 54% needs.
export DIE_AREA = 0 0 156.4 284
export CORE_AREA = 0.432 0.54 155.968 283.46
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62

# clock tree: one buffer size, whose wires are estimated on M5 by the hooks
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# reports: the worst paths come from make timing
export SKIP_REPORT_METRICS = 1
