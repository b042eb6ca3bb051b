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

# floorplan: outline and macros in floorplan.tcl, grid in pdn.tcl
# The height is the memory column (129.2 um) with its halo and boundary rows. The planned width of 72 um put
# 1,732 um2 of memories and 3,718 um2 of cells at 54% of the core. The trial netlist synthesizes to about
# 18,200 um2 of cells (runs/lane-01 and lane-03), so this trial outline keeps the height and sets the width for
# 54% on that area with 2 um to spare. The outline is fixed at RTL freeze from the scanned, placed netlist.
export DIE_AREA = 0 0 280 140
export CORE_AREA = 0.432 0.54 279.568 139.46
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
