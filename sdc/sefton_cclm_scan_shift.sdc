set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 1 [get_ports aclk]
set_clock_uncertainty -setup 25 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# The parent may deliver aclk up to 20 ps before or after clk at the pins. That skew comes off the setup and the
# hold margin of every path between the two clocks, so those paths carry it on top of the clocks' own uncertainty.
# It is not written as early and late source latency on aclk, because on ideal clocks that also takes twice the
# skew from every path within aclk.
set pin_skew 20
foreach {from to} {clk aclk aclk clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {25 + $pin_skew}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $pin_skew}]
}

# shift mode: scan enabled, both resets released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports axi_rst_n]

set typical_only_macros {fakeram7_2048x39}
source sdc/cclm_derates.sdc

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
