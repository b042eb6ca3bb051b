source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)

# a database with its clock tree is timed on propagated clocks, with the port budgets from the tree's mean arrival
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LEVEL_DIR)/clock.tcl
set_wire_rc -clock -layer $::clock_layer

# extracted, global-route or placement parasitics, read again after the constraints, whose loads they time
proc parasitics {} {
  if {[info exists ::env(TIMING_SPEF)]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(TIMING_SPEF)
    }
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
parasitics
read_sdc $::env(LEVEL_SDC)
parasitics

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout slew capacitance} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {fanout slew capacitance} -digits 1
report_clock_skew
