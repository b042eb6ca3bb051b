source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)
set corner $::env(CORNERS)
set design [[ord::get_db_block] getName]

proc parasitics {} {
  if {$::env(ABSTRACT_SPEF) ne ""} {
    read_spef $::env(ABSTRACT_SPEF)
    return
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(LEVEL_DIR)/clock.tcl
  set_wire_rc -clock -layer $::clock_layer
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# The model would count the SDC's driving cell into every arc, and the level above counts its own drivers again,
# so each level's constraints are read without it. The SPEF is read again after them, because a load set later is
# timed wrongly.
set ::lane_views 1
set ::top_views 1
set ::clock_tree_built 1
parasitics
read_sdc $::env(LEVEL_SDC)
parasitics

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -scene $corner -library_name ${design}_$corner $::env(ABSTRACT_DIR)/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
