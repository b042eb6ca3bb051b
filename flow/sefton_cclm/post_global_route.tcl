source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/keepout.tcl

# Repair on global-route parasitics, each step bounded, in place of the flow's, whose hold repair placed about 2.4
# buffers an iteration on 2,132 endpoints (top-18). What is left goes to the ECO stage. The flow writes the stage's
# report and route.guide before this hook, and the database after it.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup -max_iterations 300
repair_hold -max_passes 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
