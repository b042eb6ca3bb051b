`timescale 1ns/1ps

module scan_shift_tb;
  parameter int CHAINS = 4;
  parameter int CONTROLS = 1;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int                cycles;
  int                seed;

  // scan_shift mode: clk and aclk at 10 ns, both resets released
  scan_harness dut (
    .clk       (clk),
    .aclk      (clk),
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .control   ()
  );

  always #5 clk = ~clk;

  // new bits after each falling edge, scan_out read just before the rising edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = 1'($urandom);
      #4;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #6;
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
