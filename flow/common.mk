export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_LIB = $(PROJECT_DIR)/flow/lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/synth_canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 909

# timing corners, memories in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export TAPCELL_TCL = $(FLOW_LIB)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/post_global_place.tcl
export HOLD_SLACK_MARGIN = 15

# clock tree
export PRE_CTS_TCL = $(FLOW_LIB)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_LIB)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

export LEVEL_SDC = $(SDC_FILE)

# final
export GDS_ALLOW_EMPTY = fake.*
