module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] memory [2048];

  // planted error, applied once at the next write of its address
  logic        flip_armed;
  logic [10:0] flip_addr;
  logic [38:0] flip_mask;

  initial begin
    flip_armed = 1'b0;
    flip_addr = '0;
    flip_mask = '0;
    if ($value$plusargs("line_flip_addr=%d", flip_addr)) begin
      flip_armed = 1'b1;
    end
    if (!$value$plusargs("line_flip_mask=%h", flip_mask)) begin
      flip_mask = 39'd1;
    end
  end

  // a write replaces the word and returns the old one
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        if (flip_armed && addr_in == flip_addr) begin
          memory[addr_in] <= wd_in ^ flip_mask;
          flip_armed <= 1'b0;
        end else begin
          memory[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule
