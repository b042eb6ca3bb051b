source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/clock.tcl
source $::env(FLOW_LIB)/clock_tree.tcl

detach_macro_clocks $::macro_clock_pins

# the platform's clock wire is 51 ohm/um, the clock tree runs on M5 at 19
set_wire_rc -clock -layer $::clock_layer
