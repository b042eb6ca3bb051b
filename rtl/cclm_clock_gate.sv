module cclm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_latched;

  // transparent while clk is low, mapped to the kit's integrated clock gate
  always_latch begin
    if (!clk) begin
      enable_latched = enable | scan_en;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
