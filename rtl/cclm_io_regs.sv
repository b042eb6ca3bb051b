module cclm_io_regs #(
  parameter int WIDTH = 8,
  parameter int FLAGS = 0,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data;
  logic skid_valid;
  logic accept;
  logic out_free;
  logic skid_load;
  logic skid_valid_next;

  // in_ready is a flop and is high only while the skid register is empty
  assign accept = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;
  assign skid_load = !out_free && accept;

  always_comb begin
    skid_valid_next = skid_valid;
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // Data registers. The output side gates their clocks, and the input side
  // keeps load enables so that no port drives a gated flop directly.
  if (GATED) begin : g_gated
    logic out_clk;
    logic skid_clk;

    // the gate opens during reset too, so that the flags clear with out_valid while a beat waits
    cclm_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (out_free || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    cclm_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data[WIDTH-1:FLAGS] <= skid_valid ? skid_data[WIDTH-1:FLAGS] : in_data[WIDTH-1:FLAGS];
    end

    // the low bits are framing flags, low without a beat so that none is unknown after a reset
    if (FLAGS > 0) begin : g_flags
      always_ff @(posedge out_clk) begin
        if (!rst_n) begin
          out_data[FLAGS-1:0] <= '0;
        end else begin
          out_data[FLAGS-1:0] <= skid_valid ? skid_data[FLAGS-1:0] : in_data[FLAGS-1:0] & {FLAGS{in_valid}};
        end
      end
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end
  end else begin : g_enabled
    always_ff @(posedge clk) begin
      if (out_free) begin
        out_data[WIDTH-1:FLAGS] <= skid_valid ? skid_data[WIDTH-1:FLAGS] : in_data[WIDTH-1:FLAGS];
      end
      if (skid_load) begin
        skid_data <= in_data;
      end
    end

    if (FLAGS > 0) begin : g_flags
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          out_data[FLAGS-1:0] <= '0;
        end else if (out_free) begin
          out_data[FLAGS-1:0] <= skid_valid ? skid_data[FLAGS-1:0] : in_data[FLAGS-1:0] & {FLAGS{in_valid}};
        end
      end
    end
  end

endmodule
