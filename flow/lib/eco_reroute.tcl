source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_OUTPUT).odb
source $::env(FLOW_LIB)/eco.tcl

# Both nets of every marker that the last route left lose their wires and get a global route again, so that the
# next route takes them as nets of its own instead of holding one of them.
set names [violation_nets $::env(ECO_OUTPUT)_check.rpt]
set block [ord::get_db_block]
global_route -start_incremental
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
write_db $::env(ECO_OUTPUT)_repaired.odb

set report [open $::env(ECO_OUTPUT).rpt a]
puts $report "nets in routing markers to route again [llength $names]"
close $report
