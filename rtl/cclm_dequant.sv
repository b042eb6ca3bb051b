module cclm_dequant #(
  parameter int TAG_W = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               in_valid,
  input  logic [3:0][15:0]   in_level,
  input  logic [2:0]         in_qp_mod,
  input  logic [3:0]         in_qp_div,
  input  logic [TAG_W-1:0]   in_tag,
  output logic               out_valid,
  output logic [3:0][15:0]   out_data,
  output logic [TAG_W-1:0]   out_tag
);

  localparam int PRODUCT_W = 23;

  // carry-save reduction of the partial products to two rows
  function automatic logic [1:0][PRODUCT_W-1:0] compress(input logic [4:0][PRODUCT_W-1:0] rows);
    logic [4:0][PRODUCT_W-1:0] level;
    logic [4:0][PRODUCT_W-1:0] reduced;
    int count;
    int next;
    int i;
    level = rows;
    count = 5;
    while (count > 2) begin
      reduced = '0;
      next = 0;
      for (i = 0; i + 2 < count; i += 3) begin
        reduced[next] = level[i] ^ level[i+1] ^ level[i+2];
        reduced[next+1] = ((level[i] & level[i+1]) | (level[i] & level[i+2]) | (level[i+1] & level[i+2])) << 1;
        next += 2;
      end
      for (; i < count; i++) begin
        reduced[next] = level[i];
        next++;
      end
      level = reduced;
      count = next;
    end
    return {level[1], level[0]};
  endfunction

  // stage 1: level times scale as two rows, with the rounding offset of a right shift folded in.
  // The scales 40, 45, 51, 57, 64 and 72 of qp mod 6 are taken as at most four powers of two
  // (32 + 8, 32 + 8 + 4 + 1, 32 + 16 + 2 + 1, 32 + 16 + 8 + 1, 64 and 64 + 8), one row each.
  logic [3:0] group;
  logic [PRODUCT_W-1:0] offset;
  logic [1:0][PRODUCT_W-1:0] reduced [4];

  assign group = in_qp_div;
  assign offset = group < 4'd5 ? PRODUCT_W'(1) << (4'd4 - group) : '0;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [PRODUCT_W-1:0] level;
      logic [4:0][PRODUCT_W-1:0] rows;
      level = PRODUCT_W'(signed'(in_level[lane]));
      rows[0] = in_qp_mod >= 3'd4 ? level << 6 : level << 5;
      case (in_qp_mod)
        3'd2: rows[1] = level << 4;
        3'd4: rows[1] = '0;
        default: rows[1] = level << 3;
      endcase
      case (in_qp_mod)
        3'd1: rows[2] = level << 2;
        3'd2: rows[2] = level << 1;
        3'd3: rows[2] = level << 4;
        default: rows[2] = '0;
      endcase
      rows[3] = in_qp_mod >= 3'd1 && in_qp_mod <= 3'd3 ? level : '0;
      rows[4] = offset;
      reduced[lane] = compress(rows);
    end
  end

  logic stage1_valid;
  logic [3:0] stage1_group;
  logic [TAG_W-1:0] stage1_tag;
  logic [1:0][PRODUCT_W-1:0] stage1_rows [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (enable) begin
      stage1_valid <= in_valid;
    end
  end

  logic stage1_clk;

  cclm_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (enable && in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_group <= group;
    stage1_tag <= in_tag;
    stage1_rows <= reduced;
  end

  // stage 2: product
  logic stage2_valid;
  logic [3:0] stage2_group;
  logic [TAG_W-1:0] stage2_tag;
  logic signed [PRODUCT_W-1:0] product [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (enable) begin
      stage2_valid <= stage1_valid;
    end
  end

  logic stage2_clk;

  cclm_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (enable && stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_group <= stage1_group;
    stage2_tag <= stage1_tag;
    for (int lane = 0; lane < 4; lane++) begin
      product[lane] <= stage1_rows[lane][0] + stage1_rows[lane][1];
    end
  end

  // stage 3: shift by qp / 6 - 5 and clip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= stage2_valid;
    end
  end

  logic out_clk;

  cclm_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (enable && stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tag <= stage2_tag;
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [28:0] value;
      if (stage2_group >= 4'd5) begin
        value = 29'(product[lane]) <<< (stage2_group - 4'd5);
      end else begin
        value = 29'(product[lane] >>> (4'd5 - stage2_group));
      end
      if (value > 29'sd32767) begin
        out_data[lane] <= 16'sd32767;
      end else if (value < -29'sd32768) begin
        out_data[lane] <= -16'sd32768;
      end else begin
        out_data[lane] <= value[15:0];
      end
    end
  end

endmodule
