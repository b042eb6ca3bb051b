source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_OUTPUT).odb
source $::env(FLOW_LIB)/eco.tcl

set markers [check_routing $::env(ECO_OUTPUT)_check.rpt]
extract_routed $::env(ECO_OUTPUT).spef
read_routed_constraints $::env(ECO_OUTPUT).spef
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# the figures after the round, beside those of the repair session before it
set setup [slack max]
set hold [slack min]
set unbuffered [llength [unbuffered_ports]]
set clock_drivers [llength [slow_clock_drivers "" 60.0]]
set slow_drivers [llength [slow_data_drivers 290.0]]
set report [open $::env(ECO_OUTPUT).rpt a]
puts $report "setup after [format %.1f $setup] ps"
puts $report "hold after [format %.1f $hold] ps"
puts $report "unbuffered ports after $unbuffered"
puts $report "clock drivers over 60.0 ps after $clock_drivers"
puts $report "drivers over 290.0 ps after $slow_drivers"
puts $report "routing markers after $markers"
puts $report [expr {$setup >= 0 && $hold >= 0 && !$unbuffered && !$clock_drivers && !$slow_drivers && !$markers
  ? "eco: PASS" : "eco: FAIL"}]
close $report
