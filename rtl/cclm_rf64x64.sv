module cclm_rf64x64 #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [5:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] write_mask,
  input  logic             read_enable,
  input  logic [5:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;
  logic        data_clk;

  // bits above WIDTH are never written and never read
  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (64'(write_data)),
    .wmask_in  (64'(write_mask)),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data)
  );

  if (WIDTH < 64) begin : g_narrow
    logic [63-WIDTH:0] unused_data;

    assign unused_data = macro_data[63:WIDTH];
  end

  // read data is registered here, since the macro leaves too little of the cycle after its clock-to-output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  cclm_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_data[WIDTH-1:0];
  end

  // Checks start after the first reset of eight cycles or more, because a random
  // start can leave a shorter low pulse in the reset registers ahead of this unit.
  // Synthesis removes these flops with the assertions, so the initial values
  // serve simulation only.
  logic [7:0] reset_history = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], !rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  read_write_collision: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(read_enable && write_enable && write_address == read_address && |write_mask));

endmodule
