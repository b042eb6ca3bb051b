source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_OUTPUT).odb
source $::env(FLOW_LIB)/eco.tcl

set markers [check_routing $::env(ECO_OUTPUT)_check.rpt]
extract_routed $::env(ECO_OUTPUT).spef
set opens [llength [open_nets $::env(ECO_OUTPUT).spef]]
read_routed_constraints $::env(ECO_OUTPUT).spef
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# the figures after the round, beside those of the repair session before it
set setup [slack max]
set hold [slack min]
set clock_slew [worst_clock_slew]
set unbuffered [llength [unbuffered_ports]]
set clock_drivers [llength [slow_clock_drivers "" $eco_clock_slew_ps]]
set slow_drivers [llength [slow_data_drivers $eco_data_slew_ps]]

# The round's result replaces the routed database only where it leaves no marker and no open net, and setup, hold,
# the worst register clock slew and the ports without a buffer no worse than before it (the repair session's lines).
set handle [open $::env(ECO_OUTPUT).rpt]
set before [read $handle]
close $handle
set worse {}
foreach {name now larger_is_better} [list "setup" $setup 1 "hold" $hold 1 "clock slew" $clock_slew 0 \
    "unbuffered ports" $unbuffered 0] {
  if {![regexp -line "^$name before (\\S+)" $before -> was]} {
    error "eco: the repair's report has no line '$name before'"
  }
  if {$larger_is_better ? $now < $was : $now > $was} {
    lappend worse $name
  }
}
if {$markers} {
  lappend worse "routing markers"
}
if {$opens} {
  lappend worse "open nets"
}

set report [open $::env(ECO_OUTPUT).rpt a]
puts $report "setup after [format %.1f $setup] ps"
puts $report "hold after [format %.1f $hold] ps"
puts $report "clock slew after [format %.1f $clock_slew] ps"
puts $report "unbuffered ports after $unbuffered"
puts $report "clock drivers over $eco_clock_slew_ps ps after $clock_drivers"
puts $report "drivers over $eco_data_slew_ps ps after $slow_drivers"
puts $report "routing markers after $markers"
puts $report "open nets after $opens"
puts $report [expr {[llength $worse] ? "keep: no, [join $worse {, }] worse or left" : "keep: yes"}]
puts $report [expr {$setup >= 0 && $hold >= 0 && !$unbuffered && !$clock_drivers && !$slow_drivers && !$markers
  && !$opens ? "eco: PASS" : "eco: FAIL"}]
close $report
