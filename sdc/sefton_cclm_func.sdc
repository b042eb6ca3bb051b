set clock_period 909
create_clock -name clk -period $clock_period [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]
set_clock_uncertainty -setup 25 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]

set typical_only_macros {fakeram7_2048x39}
source sdc/cclm_derates.sdc

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# streams against clk, a handshake with its own stream
proc stream_budget {prefix outside delay} {
  set inputs [get_ports -quiet ${prefix}_*  -filter "direction == input"]
  set outputs [get_ports -quiet ${prefix}_* -filter "direction == output"]
  if {![llength $inputs] || ![llength $outputs]} {
    error "stream $prefix has no input or no output port"
  }
  set_input_delay {*}$outside -max $delay $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $delay $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
set outside [at_mean_arrival clk]
stream_budget luma_in $outside 360
stream_budget chroma_in $outside 450
stream_budget coeff_out $outside 410
stream_budget recon_out $outside 450
stream_budget result_out $outside 360

# scan ports against clk
set_input_delay {*}$outside -max 360 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 360 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite against aclk
stream_budget axi [at_mean_arrival aclk] 900

# resets
# rst_n and axi_rst_n are asynchronous, and each enters a two-flop synchronizer on its own clock. The wire to the
# first stage is bounded to one period of that clock and has no hold check. The bound counts from the port's own
# budget, so rst_n takes the budget of the other control pins and axi_rst_n keeps the AXI one.
set_input_delay {*}$outside -max 360 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {2 * $clock_period}] -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
