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
set clock_drivers [llength [slow_clock_drivers "" $eco_clock_slew_ps]]
set slow_drivers [llength [slow_data_drivers $eco_data_slew_ps]]
set report [open $::env(ECO_OUTPUT).rpt a]
puts $report "setup after [format %.1f $setup] ps"
puts $report "hold after [format %.1f $hold] ps"
puts $report "unbuffered ports after $unbuffered"
puts $report "clock drivers over $eco_clock_slew_ps ps after $clock_drivers"
puts $report "drivers over $eco_data_slew_ps ps after $slow_drivers"
puts $report "routing markers after $markers"
puts $report [expr {$setup >= 0 && $hold >= 0 && !$unbuffered && !$clock_drivers && !$slow_drivers && !$markers
  ? "eco: PASS" : "eco: FAIL"}]
close $report
