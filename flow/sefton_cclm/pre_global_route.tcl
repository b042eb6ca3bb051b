source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/keepout.tcl
