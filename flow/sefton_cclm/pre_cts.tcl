source $::env(FLOW_LIB)/pre_cts.tcl
source $::env(LEVEL_DIR)/keepout.tcl
source $::env(LEVEL_DIR)/trunk.tcl
