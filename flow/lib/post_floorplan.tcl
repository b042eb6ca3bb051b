source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_LIB)/scan.tcl

check_macro_roles

# functional mode holds scan_en low; the flow leaves it free, so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# scan flops are in place before placement timing is judged
scan_swap $::scan_excluded
