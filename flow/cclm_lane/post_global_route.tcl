source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_LIB)/eco.tcl

# Repair on global-route parasitics, each step bounded, before the detailed route. The flow's own repair after
# global routing is skipped (config.mk), and the ECO round, which repairs on the routed wires, needs the machine to
# itself. The lane routed without this step (lane-25) had 65 pins over sign-off's 320 ps slew limit at SS, 30
# register clock pins over 60 ps at TT and 7 scan ports without a buffer: its placement estimate put the worst
# net, a scan enable branch of 69 loads, at 210 ps, its global-route estimate at 400 ps and its routed wires at
# 420 ps. On that lane the global-route estimate of every pin that routed over 320 ps was at least 282 ps, hence
# the 10% margin. The flow writes the stage's report and route.guide before this hook, and the database after it.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental

# The scan stitch after the tree leaves scan ports on their chains' end flops, past the port buffers. The buffer is
# the platform's smallest (MIN_BUF_CELL_AND_PORTS), which the flow does not pass to this stage.
buffer_ports [unbuffered_ports] BUFx2_ASAP7_75t_L

# Clock drivers as the ECO round takes them: every memory's leaf driver, and every leaf over 60 ps at the
# session's slowest corner, get the largest buffer, and a leaf that has it already is split in two.
set clock_cell BUFx24_ASAP7_75t_L
set clock_master [[ord::get_db] findMaster $clock_cell]
set clock_drivers [memory_clock_drivers $clock_cell]
set split_leaves {}
foreach driver [slow_clock_drivers "" $eco_clock_slew_ps] {
  if {[[$driver getMaster] getName] eq $clock_cell} {
    lappend split_leaves $driver
  } else {
    lappend clock_drivers $driver
  }
}
set clock_drivers [lsort -unique $clock_drivers]
foreach driver $clock_drivers {
  $driver swapMaster $clock_master
}
foreach driver $split_leaves {
  split_clock_leaf $driver
}
puts "lane: [llength $clock_drivers] clock drivers to $clock_cell, [llength $split_leaves] leaves split"

set ::env(SLEW_MARGIN) 10
repair_design_helper
repair_timing_helper -setup -max_iterations 300
repair_hold -max_passes 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
puts "lane: ports without a buffer after the repair: [llength [unbuffered_ports]]"
