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

# Hold repair at the lane edges. A lane's output register is clocked through about 550 ps of tree that the top's
# register does not share, and the 5% derating on it leaves about 30 ps to add at FF on some 2,000 paths. The
# platform bars the delay cells to ease congestion, which leaves BUFx2 at 13 ps a cell. On top-18's tree database a
# second hold pass with BUFx2 stopped at -9.3 ps after 1,023 buffers (RSZ-0064), and with the delay cells it met
# the margin at every endpoint with 660, so they are freed for hold repair alone.
proc repair_hold {args} {
  set cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
  unset_dont_use $cells
  repair_timing_helper -hold {*}$args
  set_dont_use $cells
}
