set clock_period 909
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]

set typical_only_macros {fakeregfile_64x64 fakeregfile_128x64}
source sdc/cclm_derates.sdc

# The lane's timing views are written without the driving cell, which the model would count into every arc while
# the top times its own drivers.
if {![info exists ::lane_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# trial budget: 35% of the period outside the lane on every port, since the top registers both ends of each lane
# link. The final budgets are written at RTL freeze from flat timing over both levels.
set outside_delay [expr {round(0.35 * $clock_period)}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $outside_delay [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $outside_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
