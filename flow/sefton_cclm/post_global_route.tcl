source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/keepout.tcl

# Repair on global-route parasitics, each step bounded. The flow's own repair here placed about 2.4 hold buffers
# an iteration on 2,132 endpoints at the lane edges and had not ended after 50 minutes (top-18), so setup gets
# 300 iterations, hold one pass with the delay cells, and what is left goes to the ECO stage.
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
