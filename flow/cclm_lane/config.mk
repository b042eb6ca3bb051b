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
# Outline for 54% routed utilization, tall, with the ports on the east edge. At b3690d2 the synthesized cells
# took 14,151 um2, the placed cells with scan and taps 15,279 um2 (1.080 times, run lane-08), and the tree, repair
# and global route added 7.4% in runs lane-05 and lane-06, taken here as 8.5% with the detailed route and the ECO.
# With 13,883 um2 synthesized (31de063 without the flow's Kogge-Stone map, run lane-09) and 1,732 um2 of memories,
# the core must hold
#   13,883 x 1.080 x 1.085 + 1,732 = 18,000 um2 at 54%, so 33,334 um2 = (w - 0.864) x (h - 1.08)
# The top is two lanes and the 46 um spine wide, and the 30 um south band, two lanes, the 10 um channel and a 2 um
# margin tall. A top of 1.7:1 then needs 42 + 2h = 1.7 x (2w + 46), so h = 1.7 w + 18.1. Both together give
# w = 135.54 um (2,510 sites) and h = 248.67 um (921 rows), and a top of 317.1 x 539.3 um (329.1 um wide since
# the spine became 58 um, at 1.64). The netlist in use
# keeps the map, because without it placement missed by 113 ps. It synthesizes to 14,152 um2 and placed at 50.9%,
# which puts the routed lane near 54.8%.
export DIE_AREA = 0 0 135.54 248.67
export CORE_AREA = 0.432 0.54 135.108 248.13
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
#
# One site of padding and a target of 0.64 spread the cells over the whole core but took 64 ps of setup after the
# tree and removed only 5% of the router's first-pass violations (run lane-13), so the lane places unpadded.
export PLACE_DENSITY = 0.62

# clock tree: one buffer size, whose wires are estimated on M5 by the hooks
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# routing: less of M2 and M3 for global routing, so that long nets go up (run lane-11)
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl

# The router stops after iteration 4, because the first stubborn-tile iteration after it ran at about 50 minutes
# with 18 violations left (lane-16), and an uncapped route could not end within a session. The ECO round routes
# again under the same cap.
export DETAILED_ROUTE_END_ITERATION = 4

# the kit has no antenna rules, so the repair after detailed routing would only route again
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The flow's repair after global routing is skipped, because its hold repair did not converge over 3,000 endpoints
# behind the tree's gated branches (run lane-10). The hook repairs slew, clock drivers, port buffers and setup on
# global-route parasitics, with one hold pass, and the ECO stage repairs what is left on the routed lane.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_global_route.tcl

# reports: the worst paths come from make timing
export SKIP_REPORT_METRICS = 1
