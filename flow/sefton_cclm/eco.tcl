source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)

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

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

proc slack {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# The parasitics are read again after the constraints, because the loads that the SDC sets are timed wrongly until
# they are. The shift paths are repaired too, so scan_en is left free, with its setup cut as after the tree.
set ::clock_tree_built 1
read_parasitics
read_sdc $::env(LEVEL_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
read_parasitics

set setup_before [slack max]
set hold_before [slack min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# Repair on the routed top, then route again only the nets whose pins changed, with the cells that kept their
# footprint locked while the new ones are legalized. Setup repair stood still on the long paths across the memory
# (top-08), so it gets 300 iterations, and hold repair gets one pass over its endpoints.
set block [ord::get_db_block]
set count_before [llength [$block getInsts]]
# the scan stitch leaves scan ports on their chains' end flops, past the port buffers
set unbuffered [unbuffered_ports]
puts "eco: unbuffered ports $unbuffered"

set edits 0
if {$setup_before < 0 || $hold_before < 0 || [llength $unbuffered]} {
  remove_fillers
  set pins_before [net_pins]
  set footprints_before [instance_footprints]
  global_route -start_incremental
  buffer_ports $unbuffered [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]

  # the collectors' long wires across the spine break the slew limit (top-15)
  repair_design_helper
  repair_timing_helper -setup -max_iterations 300
  repair_hold -max_passes 1
  legalize_new_cells $footprints_before

  # every other net keeps its wires and stands as fixed metal for the route
  set edits [unroute_changed_nets $pins_before]
  global_route -end_incremental
  route_unrouted_nets -output_drc $::env(ECO_OUT).drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}
write_db $::env(ECO_OUT)
if {$edits} {
  extract_routed [file rootname $::env(ECO_OUT)].spef
}

set report [open $::env(ECO_OUT).rpt w]
puts $report [format "setup before %.1f ps, after %.1f ps" $setup_before [slack max]]
puts $report [format "hold before %.1f ps, after %.1f ps" $hold_before [slack min]]
puts $report "cells added [expr {[llength [$block getInsts]] - $count_before}], nets routed again $edits"
close $report
