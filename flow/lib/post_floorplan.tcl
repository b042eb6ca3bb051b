source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_LIB)/scan.tcl

check_macro_roles

# Functional mode holds scan_en low. The flow leaves it free, so that the shift paths get hold repair too, and cuts
# its setup, which the 10 ns shift clock leaves in no danger, as the tree stage does. Uncut, scan_en into the SE
# pins gave the ten worst setup endpoints of lane-21's placed lane (-281 ps at SS), which timing-driven placement
# weights.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# scan flops are in place before placement timing is judged
scan_swap $::scan_excluded
