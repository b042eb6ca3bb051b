source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

# a session of its own starts with every cell allowed, so the flow's list is set as in its stages
set_dont_use $::env(DONT_USE_CELLS)

# wire RC as the flow's stages set it, for the nets that the repair changes
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
source $::env(FLOW_LIB)/util.tcl
source $::env(FLOW_LIB)/eco.tcl

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

# constraints against the routed tree, shift paths included
set ::clock_tree_built 1
read_parasitics
read_sdc $::env(LEVEL_SDC)
unset_case_analysis [get_ports scan_en]

# scan_en changes only in shift at 10 ns, so its setup at the functional period is no real path; its hold is
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
read_parasitics

proc slack {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}
set setup_before [slack max]
set hold_before [slack min]
puts "eco: before, setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# the scan stitch leaves scan ports on their chains' end flops, past the port buffers
set unbuffered [unbuffered_ports]
puts "eco: unbuffered ports $unbuffered"

# The leaf of transpose A's two clock pins passed the clock slew limit at TT in lane-15 (75.2 ps), so every
# memory's leaf driver takes the largest buffer.
set clock_cell BUFx24_ASAP7_75t_L
set clock_drivers [memory_clock_drivers $clock_cell]
puts "eco: [llength $clock_drivers] memory clock drivers to $clock_cell"

# Sign-off holds clock pins to 60 ps of slew at TT, which lane-16 passed on 8 register pins (81.8 ps). This session
# times SS and FF only, and SS slew is the larger, so every leaf over 60 ps at SS takes the largest buffer too.
set clock_slew_ps 60.0
set slow_leaves [slow_clock_drivers $clock_cell $clock_slew_ps]
puts "eco: [llength $slow_leaves] clock drivers over $clock_slew_ps ps to $clock_cell"
set clock_drivers [lsort -unique [concat $clock_drivers $slow_leaves]]

# the nets of the router's open violations, which the round routes again as well
set violation_nets [violation_nets $::env(ECO_DRC)]
puts "eco: [llength $violation_nets] nets in the router's open violations"

# Hold repair at the flow's margin of 15 ps buffered 658 endpoints in lane-16, 450 of them already over 10 ps, and
# every buffer is a net to route again. Hold inside a block can read 4 to 6 ps worse in flat timing than alone
# ('signoff help closing'; flat-03 read the lane's own -10.1 ps), so the round keeps 8 ps.
set ::env(HOLD_SLACK_MARGIN) 8

set edits 0
if {$setup_before < 0 || $hold_before < 0 || [llength $unbuffered] || [llength $clock_drivers]
    || [llength $violation_nets]} {
  remove_fillers
  set pins_before [net_pins]
  set footprints_before [instance_footprints]
  global_route -start_incremental
  buffer_ports $unbuffered [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
  set master [[ord::get_db] findMaster $clock_cell]
  foreach driver $clock_drivers {
    $driver swapMaster $master
  }

  # scan_en was held at 0 during placement repair, so some of its branches are still slow
  repair_design_helper

  # Hold repair after global routing went on past 2,000 endpoints without gain with BUFx2 alone (run lane-10), so
  # it gets the delay cells and one pass.
  repair_timing_helper -setup
  repair_hold -max_passes 1
  legalize_new_cells $footprints_before

  set edits [unroute_changed_nets $pins_before $violation_nets]
  global_route -end_incremental

  # Every other net keeps its wires and stands as fixed metal for the route. A route capped at some iteration is
  # repaired under the same cap.
  set route_args {}
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  route_unrouted_nets -output_drc $::env(ECO_OUTPUT)_drc.rpt -verbose 1 {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
}
write_db $::env(ECO_OUTPUT).odb
write_sdc $::env(ECO_OUTPUT).sdc
if {$edits} {
  extract_routed $::env(ECO_OUTPUT).spef
}

set setup_after [slack max]
set hold_after [slack min]
set report [open $::env(ECO_OUTPUT).rpt w]
puts $report "setup before [format %.1f $setup_before] ps, after [format %.1f $setup_after] ps"
puts $report "hold before [format %.1f $hold_before] ps, after [format %.1f $hold_after] ps"
set unbuffered_after [llength [unbuffered_ports]]
puts $report "unbuffered ports before [llength $unbuffered], after $unbuffered_after"
set clock_drivers_after [llength [lsort -unique [concat [memory_clock_drivers $clock_cell] \
  [slow_clock_drivers $clock_cell $clock_slew_ps]]]]
puts $report "clock drivers to upsize before [llength $clock_drivers], after $clock_drivers_after"
puts $report "edits $edits"
puts $report [expr {$setup_after >= 0 && $hold_after >= 0 && !$unbuffered_after && !$clock_drivers_after ? "eco: PASS" : "eco: FAIL"}]
close $report
