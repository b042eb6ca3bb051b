source $::env(FLOW_LIB)/util.tcl

set ::macro_halo 2.0
set ::min_row_width 14.0

# memory roles: master, and a pattern on the instance path
set ::macro_roles {
  cb          {fakeregfile_128x64 *u_cb_memory/*}
  luma_ping   {fakeregfile_64x64 *g_luma*0*u_memory/*}
  luma_pong   {fakeregfile_64x64 *g_luma*1*u_memory/*}
  cr          {fakeregfile_128x64 *u_cr_memory/*}
  neighbour   {fakeregfile_64x64 *u_neighbor/u_memory/*}
  transpose_a {fakeregfile_64x64 *u_transpose_a/*}
  transpose_b {fakeregfile_64x64 *u_transpose_b/*}
}

# east-edge port groups from south to north, in data-flow order
set ::port_groups {
  above_req_*
  above_rsp_*
  luma_in_*
  chroma_in_*
  {clk rst_n scan_en scan_in* scan_out*}
  result_out_*
  recon_out_*
  coeff_out_*
}

set ::scan_chains 4
set ::scan_excluded {}
