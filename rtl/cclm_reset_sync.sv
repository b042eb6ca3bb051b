module cclm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_n;

  // no asynchronous clear, so both assertion and release follow clk
  always_ff @(posedge clk) begin
    stage_n <= rst_in_n;
    rst_out_n <= stage_n;
  end

endmodule
