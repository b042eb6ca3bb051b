`timescale 1ns/1ps

module scan_four_state_tb;
  parameter int CHAINS = 4;
  parameter int CONTROLS = 1;

  localparam real CLK_NS = 0.909;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 32;

  logic                clk = 1'b0;
  logic                aclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                axi_rst_n = 1'b0;
  wire  [CONTROLS-1:0] control;

  scan_harness dut (
    .clk       (clk),
    .aclk      (aclk),
    .rst_n     (rst_n),
    .axi_rst_n (axi_rst_n),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (),
    .control   (control)
  );

  // aclk toggles in the same step as each rising clk edge, so that their rising edges stay aligned
  initial begin
    forever begin
      #(CLK_NS / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(CLK_NS / 2.0);
      clk = 1'b0;
    end
  end

  // both resets at their minimum length, then the control outputs before every rising edge
  initial begin
    if (CORE_RESET_CYCLES != 2 * AXI_RESET_CYCLES)
      $fatal(1, "resets of unequal length");
    for (int cycle = 0; cycle < CORE_RESET_CYCLES; cycle++) begin
      @(posedge clk);
      #(CLK_NS / 4.0);
      $display("RESET %0d %b", cycle, control);
    end
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #(CLK_NS / 4.0);
      $display("AFTER %0d %b", cycle, control);
    end
    $display("FOUR_STATE END");
    $finish;
  end

endmodule
