source $::env(FLOW_LIB)/util.tcl

set ::macro_halo 2.0
set ::min_row_width 14.0

set ::macro_roles {
  above_line {fakeram7_2048x39 *u_above_line*}
  lane0      {cclm_lane *u_lane0}
  lane1      {cclm_lane *u_lane1}
  lane2      {cclm_lane *u_lane2}
  lane3      {cclm_lane *u_lane3}
}

# The RTL runs chains 0 to 3 through the lanes and ends each at a plain register, so the flow stitches the
# top's own flops into chains 4 and 5 only. The reset synchronizers and the end registers are not swapped.
set ::scan_chains {4 5}
set ::scan_excluded {*u_core_reset_sync* *u_axi_reset_sync* scan_end*}
set ::lockup_master DLLx1_ASAP7_75t_R
