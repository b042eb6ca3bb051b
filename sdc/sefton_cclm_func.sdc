set clock_period 909
create_clock -name clk -period $clock_period [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]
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

# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]

set typical_only_macros {fakeram7_2048x39}
source sdc/cclm_derates.sdc

# The top's timing views are written without the driving cell, which the model would count into every arc while
# the parent times its own drivers.
if {![info exists ::top_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# streams against clk, a handshake with its own stream
proc stream_budget {patterns outside delay} {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {![llength $inputs] || ![llength $outputs]} {
    error "stream $patterns has no input or no output port"
  }
  set_input_delay {*}$outside -max $delay $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $delay $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
set outside [at_mean_arrival clk]
stream_budget luma_in_* $outside 360
stream_budget chroma_in_* $outside 450
stream_budget coeff_out_* $outside 410
stream_budget recon_out_* $outside 450
stream_budget result_out_* $outside 360

# scan ports against clk
set_input_delay {*}$outside -max 360 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 360 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite against aclk, every axi_ port but the reset
stream_budget {axi_aw* axi_w* axi_b* axi_ar* axi_rdata* axi_rresp* axi_rvalid axi_rready} [at_mean_arrival aclk] 900

# resets
# rst_n and axi_rst_n are asynchronous, and each enters a two-flop synchronizer on its own clock. The wire to the
# first stage is bounded to one period of that clock and has no hold check. The bound needs a start, so each
# carries its clock's budget from the clock's edge, not from the registers' mean arrival, which after the tree
# would count the tree's latency into a bound that ignores it.
set_input_delay -clock clk -max 360 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock aclk -max 900 [get_ports axi_rst_n]
set_input_delay -clock aclk -min 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {2 * $clock_period}] -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
