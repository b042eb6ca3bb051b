source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_LIB)/scan.tcl

check_macro_roles

# Functional mode holds scan_en low. The flow leaves it free, so that the shift paths get hold repair too, and cuts
# its setup, which the 10 ns shift clock leaves in no danger. Uncut, it read -640 ps into the clock gates' SE pins
# in both timing-driven iterations of lane-21's global placement and steered the net weights to the enable tree.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# scan flops are in place before placement timing is judged
scan_swap $::scan_excluded
