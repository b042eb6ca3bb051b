export DESIGN_NAME = sefton_cclm
include $(dir $(DESIGN_CONFIG))../common.mk
export LEVEL_DIR = $(PROJECT_DIR)/flow/sefton_cclm

# synthesis: the lanes are hardened apart and stay black boxes here
export VERILOG_FILES := $(shell python3 $(PROJECT_DIR)/scripts/design_files.py sefton_cclm --block cclm_lane --stubs $(PROJECT_DIR)/build/flow/sefton_cclm/stubs)
ifeq ($(strip $(VERILOG_FILES)),)
$(error no synthesis sources for $(DESIGN_NAME))
endif
export SDC_FILE = $(PROJECT_DIR)/sdc/sefton_cclm_func.sdc
export SYNTH_BLACKBOXES = cclm_lane
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# the front end reads the lane's own sources too, whose register files it only knows from their Liberty
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Lane views: the lane's own abstract, or the folder that LANE_VIEWS names, and none for synthesis alone. The
# lane's module then comes from its Liberty: with its source read as well, the front end gives the instances a
# parameter that the Liberty cell lacks, and the hierarchy check stops. Older views are never picked up in their
# place, because a lane of another size would silently give the top another outline, so a named folder without
# its LEF and Liberty stops the flow.
LANE_VIEWS ?= $(wildcard $(PROJECT_DIR)/build/cclm_lane/abstract)
ifneq ($(LANE_VIEWS),)
ifneq ($(words $(wildcard $(LANE_VIEWS)/cclm_lane.lef $(LANE_VIEWS)/cclm_lane.lib)),2)
$(error lane views $(LANE_VIEWS) lack cclm_lane.lef or cclm_lane.lib)
endif
export LANE_LEF = $(LANE_VIEWS)/cclm_lane.lef
export ADDITIONAL_LEFS += $(LANE_LEF)
export ADDITIONAL_LIBS += $(LANE_VIEWS)/cclm_lane.lib
export VERILOG_FILES := $(filter-out %/cclm_lane.sv,$(VERILOG_FILES))

# the routed lane's views come one corner a file, and neither the fast nor the typical corner may time the lane by
# its slow view
LANE_FAST_LIB = $(firstword $(wildcard $(LANE_VIEWS)/cclm_lane_fast.lib) $(LANE_VIEWS)/cclm_lane.lib)
LANE_TYPICAL_LIB = $(firstword $(wildcard $(LANE_VIEWS)/cclm_lane_typical.lib) $(LANE_VIEWS)/cclm_lane.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(filter-out %/cclm_lane.lib,$(ADDITIONAL_LIBS)) $(LANE_FAST_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(filter-out %/cclm_lane.lib,$(ADDITIONAL_LIBS)) $(LANE_TYPICAL_LIB)
endif

# floorplan: outline from the lane, macros and pins in floorplan.tcl, grid in pdn.tcl
export TOP_BAND = 30
export TOP_CHANNEL = 10
# The spine leaves rows of 14.8 um between the halos of the lanes and of the above-line memory, so the strips
# beside the memory take cells. At 46 um they held none, and the hold cells at the lane edges crowded the rows
# just below the memory until global routing overflowed there (top-21).
export TOP_SPINE = 58
export TOP_MARGIN = 2
export PINLIST = $(PROJECT_DIR)/doc/pinlist.csv
ifneq ($(LANE_VIEWS),)
OUTLINE = python3 $(LEVEL_DIR)/outline.py $(1) $(LANE_LEF) $(TOP_BAND) $(TOP_CHANNEL) $(TOP_SPINE) $(TOP_MARGIN)
export DIE_AREA := $(shell $(call OUTLINE,die))
export CORE_AREA := $(shell $(call OUTLINE,core))
endif
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pdn_check.tcl
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/setrc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# At a target density of 0.45 global placement diverged past an overflow of 0.3 on the tall lanes and did not
# notice it (wire length 30 times the start). At 0.65 it detects the divergence and returns to its best snapshot.
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl

# Most of the top's 13,000 scan inputs are driven straight from a neighbour's output, and the lanes' hold margin
# of 15 ps gave 11,779 of them a buffer and stopped repair on its buffer limit (RSZ-0060). The top keeps 5 ps.
export HOLD_SLACK_MARGIN = 5

# clock tree and routing: the top's hooks keep repair buffers off the lanes before each legalization
# The tree is of BUFx12 alone with a buffer every 60 um, because without one the long branches of a tree over
# 610 um cost up to 260 ps a stage. Clock gates cluster within 50 um, not across the die.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -distance_between_buffers 60 \
  -macro_clustering_max_diameter 50 -macro_clustering_size 8
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
# repair after global routing is bounded in its own hook
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# final: the routed lane's layout joins the top's GDS, and until the lane is routed its cell stays empty
LANE_GDS = $(wildcard $(PROJECT_DIR)/build/cclm_lane/final.gds)
export ADDITIONAL_GDS = $(LANE_GDS)
ifeq ($(LANE_GDS),)
export GDS_ALLOW_EMPTY = fake.*|cclm_lane
endif

# reports: the worst paths come from make top-timing
# the kit has no antenna rules, so the repair after detailed routing would only route again
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

export SKIP_REPORT_METRICS = 1
