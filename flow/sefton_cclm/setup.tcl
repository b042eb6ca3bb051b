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

# the reset synchronizers stay out of the chains
set ::scan_chains 6
set ::scan_excluded {*u_core_reset_sync* *u_axi_reset_sync*}
