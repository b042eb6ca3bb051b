module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] memory [2048];

  // planted faults, inverted in every write of their address
  logic        fault_on;
  logic [10:0] fault_addr;
  logic [38:0] fault_mask;
  logic        fault2_on;
  logic [10:0] fault2_addr;
  logic [38:0] fault2_mask;
  logic [38:0] stored;

  initial begin
    fault_addr = '0;
    fault2_addr = '0;
    fault_on = $value$plusargs("line_flip_addr=%d", fault_addr);
    if (!$value$plusargs("line_flip_mask=%h", fault_mask)) begin
      fault_mask = 39'd1;
    end
    fault2_on = $value$plusargs("line_flip2_addr=%d", fault2_addr);
    if (!$value$plusargs("line_flip2_mask=%h", fault2_mask)) begin
      fault2_mask = 39'd1;
    end
  end

  always_comb begin
    stored = wd_in;
    if (fault_on && addr_in == fault_addr) begin
      stored = stored ^ fault_mask;
    end
    if (fault2_on && addr_in == fault2_addr) begin
      stored = stored ^ fault2_mask;
    end
  end

  // a write replaces the word and returns the old one
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= stored;
      end
    end
  end

endmodule
