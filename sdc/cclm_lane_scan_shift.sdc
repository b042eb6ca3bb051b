set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode: scan enabled, reset released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

set typical_only_macros {fakeregfile_64x64 fakeregfile_128x64}
source sdc/cclm_derates.sdc

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# functional ports
set inputs [get_ports -filter "direction == input && name != clk && name !~ scan_*"]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports -filter "direction == output && name !~ scan_*"]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan
# The lockup latch in front of every lane but the first opens on the falling edge, 5 ns after the edge that these
# budgets count from, and scan_out is held to the latch's closing edge.
set inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 7555 $inputs
set_input_delay {*}$outside -min 35 $inputs
set_output_delay {*}$outside -max 5330 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
