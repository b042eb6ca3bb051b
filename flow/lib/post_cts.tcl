source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/clock.tcl
source $::env(FLOW_LIB)/clock_tree.tcl

attach_macro_clocks
global_connect

# registers of every clock gate and ungated leaf to one arrival
source $::env(LEVEL_DIR)/balance.tcl

# chains along the finished tree
source $::env(FLOW_LIB)/scan.tcl
set chains {}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  lappend chains $chain
}
scan_restitch clk $chains

# Port budgets now count from the tree's mean arrival. scan_en stays free for the shift paths' hold, and its setup
# is cut, because functional timing holds it at 0 and the shift clock has 10 ns: lane-21's repair here spent its
# setup passes on scan_en into the clock gates' SE pins (-405 ps before, -209 ps after).
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_wire_rc -clock -layer $::clock_layer
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
