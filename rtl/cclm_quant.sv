module cclm_quant #(
  parameter int TAG_W = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               in_valid,
  input  logic [3:0][15:0]   in_data,
  input  logic [2:0]         in_qp_mod,
  input  logic [3:0]         in_qp_div,
  input  logic [TAG_W-1:0]   in_tag,
  output logic               out_valid,
  output logic [3:0][15:0]   out_level,
  output logic [TAG_W-1:0]   out_tag
);

  localparam int PRODUCT_W = 30;

  function automatic logic [14:0] quant_scale(input logic [2:0] qp_mod);
    case (qp_mod)
      0: return 15'd26214;
      1: return 15'd23302;
      2: return 15'd20560;
      3: return 15'd18396;
      4: return 15'd16384;
      default: return 15'd14564;
    endcase
  endfunction

  // carry-save reduction of the partial products to two rows
  function automatic logic [1:0][PRODUCT_W-1:0] compress(input logic [15:0][PRODUCT_W-1:0] rows);
    logic [15:0][PRODUCT_W-1:0] level;
    logic [15:0][PRODUCT_W-1:0] reduced;
    int count;
    int next;
    int i;
    level = rows;
    count = 16;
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

  // stage 1: magnitude as ones' complement plus a correction row, radix-4 Booth partial
  // products of the block's scale
  logic [14:0] scale;
  logic [7:0] booth_one;
  logic [7:0] booth_two;
  logic [7:0] booth_negative;
  logic [1:0][PRODUCT_W-1:0] reduced [4];
  logic [3:0] negative;

  assign scale = quant_scale(in_qp_mod);

  always_comb begin
    logic [16:0] bits;
    bits = {1'b0, scale, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      booth_one[digit] = bits[2*digit+1] ^ bits[2*digit];
      booth_two[digit] = (bits[2*digit+2] && !bits[2*digit+1] && !bits[2*digit])
                      || (!bits[2*digit+2] && bits[2*digit+1] && bits[2*digit]);
      booth_negative[digit] = bits[2*digit+2] && !(bits[2*digit+1] && bits[2*digit]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [14:0] magnitude;
      logic [15:0][PRODUCT_W-1:0] rows;
      negative[lane] = in_data[lane][15];
      magnitude = in_data[lane][14:0] ^ {15{in_data[lane][15]}};
      rows = '0;
      for (int digit = 0; digit < 8; digit++) begin
        logic [PRODUCT_W-1:0] multiple;
        multiple = booth_one[digit] ? PRODUCT_W'(magnitude) : booth_two[digit] ? PRODUCT_W'(magnitude) << 1 : '0;
        rows[digit] = (multiple << (2 * digit)) ^ {PRODUCT_W{booth_negative[digit]}};
      end
      rows[8] = PRODUCT_W'(booth_negative[0]) + PRODUCT_W'(booth_negative[1]) + PRODUCT_W'(booth_negative[2])
              + PRODUCT_W'(booth_negative[3]) + PRODUCT_W'(booth_negative[4]) + PRODUCT_W'(booth_negative[5])
              + PRODUCT_W'(booth_negative[6]) + PRODUCT_W'(booth_negative[7]);
      rows[9] = in_data[lane][15] ? PRODUCT_W'(scale) : '0;
      reduced[lane] = compress(rows);
    end
  end

  logic stage1_valid;
  logic [3:0] stage1_qp_div;
  logic [TAG_W-1:0] stage1_tag;
  logic [3:0] stage1_negative;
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
    stage1_qp_div <= in_qp_div;
    stage1_tag <= in_tag;
    stage1_negative <= negative;
    stage1_rows <= reduced;
  end

  // stage 2: product, shifted right by qbits - 9
  logic [4:0] shift;
  logic [23:0] shifted [4];

  assign shift = 5'd6 + 5'(stage1_qp_div);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [PRODUCT_W-1:0] product;
      product = stage1_rows[lane][0] + stage1_rows[lane][1];
      shifted[lane] = 24'(product >> shift);
    end
  end

  logic stage2_valid;
  logic [TAG_W-1:0] stage2_tag;
  logic [3:0] stage2_negative;
  logic [23:0] stage2_shifted [4];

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
    stage2_tag <= stage1_tag;
    stage2_negative <= stage1_negative;
    stage2_shifted <= shifted;
  end

  // stage 3: add the rounding offset. A negative level is formed directly as (340 - y) >> 9,
  // which equals -((y + 171) >> 9), so no negation follows the shift. The largest scale keeps
  // the level of a 16-bit coefficient within 26,214, below the specified limit of 32,767, and
  // no saturation is built.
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
      logic signed [26:0] rounded;
      if (stage2_negative[lane]) begin
        rounded = signed'(~{3'b000, stage2_shifted[lane]}) + 27'sd341;
      end else begin
        rounded = signed'({3'b000, stage2_shifted[lane]}) + 27'sd171;
      end
      out_level[lane] <= rounded[24:9];
    end
  end

endmodule
