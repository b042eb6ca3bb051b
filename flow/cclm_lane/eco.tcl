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

read_routed_constraints $::env(ECO_SPEF)
set setup_before [slack max]
set hold_before [slack min]
set clock_slew_before [worst_clock_slew]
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

# Lane-16 passed sign-off's clock slew limit on 8 register pins (81.8 ps at TT), so every leaf over the limit at
# SS takes the largest buffer, and a leaf that has it already is split in two (lane-17: 83.8 ps at SS behind a
# BUFx24 with 11 sinks).
set split_leaves {}
foreach driver [slow_clock_drivers "" $eco_clock_slew_ps] {
  if {[[$driver getMaster] getName] eq $clock_cell} {
    lappend split_leaves $driver
  } else {
    lappend clock_drivers $driver
  }
}
set clock_drivers [lsort -unique $clock_drivers]
puts "eco: [llength $clock_drivers] clock drivers to $clock_cell, [llength $split_leaves] leaves to split"

set slow_drivers [slow_data_drivers $eco_data_slew_ps]
puts "eco: [llength $slow_drivers] drivers over $eco_data_slew_ps ps to upsize"

# The nets of the input's own check, which the round routes again with the nets that share a marker. A report of
# that check can be given instead (ECO_INPUT_DRC), since the check takes 10 minutes and 27 GB on the lane.
if {[env_var_exists_and_non_empty ECO_INPUT_DRC]} {
  set input_drc $::env(ECO_INPUT_DRC)
} else {
  set input_drc $::env(ECO_OUTPUT)_input_drc.rpt
  check_routing $input_drc
}
set violation_nets [violation_nets $input_drc]
puts "eco: [llength $violation_nets] nets in the input's violations"

# Hold repair at the flow's margin of 15 ps buffered 658 endpoints in lane-16, 450 of them already over 10 ps, and
# every buffer is a net to route again. Hold inside a block can read 4 to 6 ps worse in flat timing than alone
# ('signoff help closing'; flat-03 read the lane's own -10.1 ps), so the round keeps 8 ps.
set ::env(HOLD_SLACK_MARGIN) 8

set edits 0
set setup_estimate $setup_before
set hold_estimate $hold_before
if {$setup_before < 0 || $hold_before < 0 || [llength $unbuffered] || [llength $clock_drivers]
    || [llength $split_leaves] || [llength $slow_drivers] || [llength $violation_nets]} {
  remove_fillers
  set pins_before [net_pins]
  set footprints_before [instance_footprints]
  global_route -start_incremental
  buffer_ports $unbuffered [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
  set master [[ord::get_db] findMaster $clock_cell]
  foreach driver $clock_drivers {
    $driver swapMaster $master
  }
  foreach driver $split_leaves {
    split_clock_leaf $driver
  }
  foreach driver $slow_drivers {
    $driver swapMaster [stronger_master [$driver getMaster]]
  }
  estimate_changed_nets $pins_before

  # scan_en was held at 0 during placement repair, so some of its branches are still slow
  repair_design_helper

  # Hold repair after global routing went on past 2,000 endpoints without gain with BUFx2 alone (run lane-10), so
  # it gets the delay cells and one pass.
  repair_timing_helper -setup

  # lane-17 missed hold by 4.7 ps into the Cr memory's read address after the resizer's pass at this margin
  buffer_hold_endpoints 8.0 HB1xp67_ASAP7_75t_R 40.0
  repair_hold -max_passes 1
  legalize_new_cells $footprints_before
  lassign [estimate_repair $pins_before $footprints_before 8.0] setup_estimate hold_estimate

  set edits [unroute_changed_nets $pins_before $violation_nets]
  global_route -end_incremental
}

# The route and the check of its result run in sessions of their own (flow/lib/eco_route.tcl, eco_check.tcl),
# because the memory of the check and of the route's first pass is not given back: in one session with both, the
# lane held 44 of the machine's 47 GB halfway through the route.
write_repair [list "setup before [format %.1f $setup_before] ps" "hold before [format %.1f $hold_before] ps" \
  "clock slew before [format %.1f $clock_slew_before] ps" "unbuffered ports before [llength $unbuffered]" \
  "clock drivers to upsize or split before [expr {[llength $clock_drivers] + [llength $split_leaves]}]" \
  "drivers over $eco_data_slew_ps ps before [llength $slow_drivers]" \
  "nets in routing markers before [llength $violation_nets]" \
  "setup estimate after repair [format %.1f $setup_estimate] ps" "hold estimate after repair [format %.1f $hold_estimate] ps"] \
  $edits
