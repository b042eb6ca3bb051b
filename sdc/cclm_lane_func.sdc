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

# Each budget is the worst copy's outside part in flat timing plus half of the room that copy leaves, so that
# both levels keep the same margin. Inputs reach the lane after the mean clock arrival in every copy, so they
# hold at 0. Outputs hold at 0 too, although the south copies' outputs reach the top's registers up to 116 ps
# early. The top's hold repair pads those paths on its side, because padding inside the lane would delay every
# output of all four copies.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# luma_in
set inputs [get_ports {luma_in_data* luma_in_info* luma_in_first luma_in_last luma_in_valid}]
set_input_delay {*}$outside -max 595 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 395 [get_ports luma_in_credit]
set_output_delay {*}$outside -min 0 [get_ports luma_in_credit]

# chroma_in
set inputs [get_ports {chroma_in_data* chroma_in_first chroma_in_last chroma_in_valid}]
set_input_delay {*}$outside -max 640 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 385 [get_ports chroma_in_credit]
set_output_delay {*}$outside -min 0 [get_ports chroma_in_credit]

# coeff_out
set outputs [get_ports {coeff_out_data* coeff_out_first coeff_out_last coeff_out_valid}]
set_output_delay {*}$outside -max 390 $outputs
set_output_delay {*}$outside -min 0 $outputs
set_input_delay {*}$outside -max 480 [get_ports coeff_out_credit]
set_input_delay {*}$outside -min 0 [get_ports coeff_out_credit]

# recon_out
set outputs [get_ports {recon_out_data* recon_out_first recon_out_last recon_out_valid}]
set_output_delay {*}$outside -max 390 $outputs
set_output_delay {*}$outside -min 0 $outputs
set_input_delay {*}$outside -max 455 [get_ports recon_out_credit]
set_input_delay {*}$outside -min 0 [get_ports recon_out_credit]

# result_out
set outputs [get_ports {result_out_data* result_out_first result_out_valid}]
set_output_delay {*}$outside -max 410 $outputs
set_output_delay {*}$outside -min 0 $outputs
set_input_delay {*}$outside -max 480 [get_ports result_out_credit]
set_input_delay {*}$outside -min 0 [get_ports result_out_credit]

# above-line requests and responses
set outputs [get_ports {above_req_valid above_req_write above_req_addr* above_req_data*}]
set_output_delay {*}$outside -max 435 $outputs
set_output_delay {*}$outside -min 0 $outputs
set_input_delay {*}$outside -max 470 [get_ports above_req_credit]
set_input_delay {*}$outside -min 0 [get_ports above_req_credit]
set inputs [get_ports {above_rsp_valid above_rsp_data* above_rsp_poison}]
set_input_delay {*}$outside -max 550 $inputs
set_input_delay {*}$outside -min 0 $inputs

# scan
# The timer checks a scan flop's SI in func as well. A chain enters every lane but the first through a lockup
# latch that opens on the falling edge, so scan_in changes at least half a period after the edge that these
# budgets count from, and scan_in holds at 35 ps rather than 0, which the first lane's inputs from the top's
# pins also meet.
set inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 620 $inputs
set_input_delay {*}$outside -min 35 $inputs
set_output_delay {*}$outside -max 625 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
