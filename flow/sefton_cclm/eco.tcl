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
source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/keepout.tcl
source $::env(FLOW_LIB)/eco.tcl

read_routed_constraints $::env(ECO_SPEF)

set setup_before [slack max]
set hold_before [slack min]
set clock_slew_before [worst_clock_slew]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# Repair on the routed top, then route again only the nets whose pins changed, with the cells that kept their
# footprint locked while the new ones are legalized. Setup repair stood still on the long paths across the memory
# (top-08), so it gets 300 iterations, and hold repair gets one pass over its endpoints.
set block [ord::get_db_block]
# the scan stitch leaves scan ports on their chains' end flops, past the port buffers
set unbuffered [unbuffered_ports]
puts "eco: unbuffered ports $unbuffered"

set slow_drivers [slow_data_drivers $eco_data_slew_ps]
puts "eco: [llength $slow_drivers] drivers over $eco_data_slew_ps ps to upsize"

set edits 0
if {$setup_before < 0 || $hold_before < 0 || [llength $unbuffered] || [llength $slow_drivers]} {
  remove_fillers
  set count_before [llength [$block getInsts]]
  set pins_before [net_pins]
  set footprints_before [instance_footprints]
  global_route -start_incremental
  buffer_ports $unbuffered [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
  foreach driver $slow_drivers {
    $driver swapMaster [stronger_master [$driver getMaster]]
  }
  estimate_changed_nets $pins_before

  # the collectors' long wires across the spine break the slew limit (top-15)
  repair_design_helper
  repair_timing_helper -setup -max_iterations 300

  # the collectors' queues take their data 80 ps behind the south station's clock, through gated branches
  buffer_hold_endpoints 4.0 HB1xp67_ASAP7_75t_R 40.0
  repair_hold -max_passes 1
  legalize_new_cells $footprints_before
  lassign [estimate_repair $pins_before $footprints_before 4.0] setup_estimate hold_estimate

  set edits [unroute_changed_nets $pins_before]
  global_route -end_incremental
}

# route and check in sessions of their own, as on the lane
set lines [list "setup before [format %.1f $setup_before] ps" "hold before [format %.1f $hold_before] ps" \
  "clock slew before [format %.1f $clock_slew_before] ps" "unbuffered ports before [llength $unbuffered]" \
  "drivers over $eco_data_slew_ps ps before [llength $slow_drivers]"]
if {$edits} {
  lappend lines "cells added [expr {[llength [$block getInsts]] - $count_before}]" \
    "setup estimate after repair [format %.1f $setup_estimate] ps" "hold estimate after repair [format %.1f $hold_estimate] ps"
}
write_repair $lines $edits
