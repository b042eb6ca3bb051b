module cclm_lane
  import cclm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  input  logic [LUMA_W-1:0]   luma_in_data,
  input  logic                luma_in_first,
  input  logic                luma_in_last,
  input  logic                luma_in_valid,
  input  logic [INFO_W-1:0]   luma_in_info,
  output logic                luma_in_credit,

  input  logic [CHROMA_W-1:0] chroma_in_data,
  input  logic                chroma_in_first,
  input  logic                chroma_in_last,
  input  logic                chroma_in_valid,
  output logic                chroma_in_credit,

  output logic [COEFF_W-1:0]  coeff_out_data,
  output logic                coeff_out_first,
  output logic                coeff_out_last,
  output logic                coeff_out_valid,
  input  logic                coeff_out_credit,

  output logic [RECON_W-1:0]  recon_out_data,
  output logic                recon_out_first,
  output logic                recon_out_last,
  output logic                recon_out_valid,
  input  logic                recon_out_credit,

  output logic [RESULT_W-1:0] result_out_data,
  output logic                result_out_first,
  output logic                result_out_valid,
  input  logic                result_out_credit,

  output logic                above_req_valid,
  output logic                above_req_write,
  output logic [LINE_ADDR_W-1:0] above_req_addr,
  output logic [LINE_DATA_W-1:0] above_req_data,
  input  logic                above_req_credit,
  input  logic                above_rsp_valid,
  input  logic [LINE_DATA_W-1:0] above_rsp_data,
  input  logic                above_rsp_poison
);

endmodule
