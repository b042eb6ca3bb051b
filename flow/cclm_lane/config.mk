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
# The height is the memory column (129.2 um) with its halo and boundary rows. The width puts the planned
# 1,732 um2 of memories and 3,718 um2 of cells at 54% of the core, measured on the routed lane.
export DIE_AREA = 0 0 72 140
export CORE_AREA = 0.432 0.54 71.568 139.46
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
