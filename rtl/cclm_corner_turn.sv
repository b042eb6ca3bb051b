module cclm_corner_turn (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic [3:0]            load,
  input  logic [3:0][3:0][15:0] load_data,
  input  logic [1:0]            emit_tile,
  input  logic [1:0]            emit_strip,
  output logic [3:0][15:0]      emit_data
);

  // Each tile holds a 4x4 corner of the block. A group enters as four vectors and leaves as
  // four strips of the other direction. The next group is written across the strips that have
  // left, so the tile alternates between storing vectors as rows and as columns.
  logic [3:0][3:0][3:0][15:0] storage;
  logic [3:0][1:0] count;
  logic [3:0] columns;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      columns <= '0;
    end else begin
      for (int tile = 0; tile < 4; tile++) begin
        if (enable && load[tile]) begin
          count[tile] <= count[tile] + 2'd1;
          if (count[tile] == 2'd3) begin
            columns[tile] <= !columns[tile];
          end
        end
      end
    end
  end

  // one clock gate for each value, which a vector writes in either orientation
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    for (genvar row = 0; row < 4; row++) begin : g_row
      for (genvar column = 0; column < 4; column++) begin : g_column
        logic value_clk;
        logic [15:0] value;

        cclm_clock_gate u_gate (
          .clk       (clk),
          .enable    (enable && load[tile] && count[tile] == 2'(columns[tile] ? column : row)),
          .scan_en   (scan_en),
          .gated_clk (value_clk)
        );

        always_ff @(posedge value_clk) begin
          value <= columns[tile] ? load_data[tile][row] : load_data[tile][column];
        end

        assign storage[tile][row][column] = value;
      end
    end
  end

  // the group that leaves was written in the other orientation
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (columns[emit_tile]) begin
        emit_data[lane] = storage[emit_tile][lane][emit_strip];
      end else begin
        emit_data[lane] = storage[emit_tile][emit_strip][lane];
      end
    end
  end

endmodule
