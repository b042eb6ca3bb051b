module cclm_idct16 #(
  parameter  int SHIFT = 7,
  parameter  bit CLIP  = 1'b1,
  parameter  int TAG_W = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 in_valid,
  input  logic [3:0][15:0]     in_data,
  input  logic [TAG_W-1:0]     in_tag,
  output logic                 out_valid,
  output logic [1:0]           out_quad,
  output logic [3:0][15:0]     out_data,
  output logic [TAG_W-1:0]     out_tag
);

  // Widths for a 16-bit input. The odd constants of a column add up to 461 and the even ones
  // to at most 247, and a whole column of T to at most 1020.
  localparam int PROD_W = 23;
  localparam int ODD_W = 25;
  localparam int EVEN_W = 24;
  localparam int SUM_W = 26;
  localparam logic signed [EVEN_W-1:0] ROUND = EVEN_W'(1) <<< (SHIFT - 1);

  function automatic int matrix(input int u, input int n);
    int cosine [17];
    int m;
    cosine = '{64, 90, 89, 87, 83, 80, 75, 70, 64, 57, 50, 43, 36, 25, 18, 9, 0};
    if (u == 0) begin
      return 64;
    end
    m = ((2 * n + 1) * u) % 64;
    if (m > 32) begin
      m = 64 - m;
    end
    return m > 16 ? -cosine[32-m] : cosine[m];
  endfunction

  function automatic logic [7:0][PROD_W-1:0] odd_fundamentals(input logic signed [PROD_W-1:0] x);
    logic signed [PROD_W-1:0] x3;
    logic signed [PROD_W-1:0] x5;
    logic signed [PROD_W-1:0] x9;
    x3 = x + (x <<< 1);
    x5 = x + (x <<< 2);
    x9 = x + (x <<< 3);
    // 9, 25, 43, 45, 57, 87, 35, 5
    return {x5, (x <<< 5) + x3, (x3 <<< 5) - x9, x9 + (x3 <<< 4), x5 + (x5 <<< 3), (x5 <<< 3) + x3, x9 + (x <<< 4), x9};
  endfunction

  function automatic logic signed [PROD_W-1:0] odd_product(input logic [7:0][PROD_W-1:0] fundamental, input int constant);
    case (constant < 0 ? -constant : constant)
      90: return PROD_W'(signed'(fundamental[3]) <<< 1);
      87: return fundamental[5];
      80: return PROD_W'(signed'(fundamental[7]) <<< 4);
      70: return PROD_W'(signed'(fundamental[6]) <<< 1);
      57: return fundamental[4];
      43: return fundamental[2];
      25: return fundamental[1];
      default: return fundamental[0];
    endcase
  endfunction

  function automatic logic signed [PROD_W-1:0] eo_product(input logic [3:0][PROD_W-1:0] product, input int constant);
    case (constant < 0 ? -constant : constant)
      89: return product[3];
      75: return product[2];
      50: return PROD_W'(signed'(product[1]) <<< 1);
      default: return PROD_W'(signed'(product[0]) <<< 1);
    endcase
  endfunction

  function automatic logic signed [PROD_W-1:0] ee_product(input logic [2:0][PROD_W-1:0] product, input int constant);
    case (constant < 0 ? -constant : constant)
      83: return product[2];
      64: return PROD_W'(signed'(product[0]) <<< 6);
      default: return PROD_W'(signed'(product[1]) <<< 2);
    endcase
  endfunction

  // a subtracted product is inverted here and its carry added with the accumulation
  function automatic logic signed [PROD_W-1:0] signed_term(input logic signed [PROD_W-1:0] value, input int constant);
    return value ^ {PROD_W{constant < 0}};
  endfunction

  // products of each beat (v = 4k to 4k+3)
  logic [1:0] beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 2'd0;
    end else if (enable && in_valid) begin
      beat <= beat + 2'd1;
    end
  end

  logic signed [PROD_W-1:0] wide [4];
  logic [7:0][PROD_W-1:0] fundamental_1;
  logic [7:0][PROD_W-1:0] fundamental_3;
  logic [3:0][PROD_W-1:0] multiple_2;
  logic [2:0][PROD_W-1:0] multiple_0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wide[i] = PROD_W'(signed'(in_data[i]));
    end
  end

  assign fundamental_1 = odd_fundamentals(wide[1]);
  assign fundamental_3 = odd_fundamentals(wide[3]);
  assign multiple_2 = {((wide[2] + (wide[2] <<< 2)) <<< 4) + wide[2] + (wide[2] <<< 3),
                       ((wide[2] + (wide[2] <<< 2)) <<< 4) - (wide[2] + (wide[2] <<< 2)),
                       wide[2] + (wide[2] <<< 3) + (wide[2] <<< 4),
                       wide[2] + (wide[2] <<< 3)};
  assign multiple_0 = {((wide[0] + (wide[0] <<< 2)) <<< 4) + wide[0] + (wide[0] <<< 1),
                       wide[0] + (wide[0] <<< 3),
                       wide[0]};

  // terms of this beat for every accumulator, selected before the register so that the beat
  // does not fan out into the accumulation
  logic signed [PROD_W-1:0] odd_term_1 [8];
  logic signed [PROD_W-1:0] odd_term_3 [8];
  logic signed [PROD_W-1:0] eo_term [4];
  logic signed [PROD_W-1:0] ee_term [4];
  logic signed [PROD_W-1:0] odd_select_1 [8];
  logic signed [PROD_W-1:0] odd_select_3 [8];
  logic signed [PROD_W-1:0] eo_select [4];
  logic signed [PROD_W-1:0] ee_select [4];

  always_comb begin
    for (int y = 0; y < 8; y++) begin
      odd_select_1[y] = '0;
      odd_select_3[y] = '0;
      for (int k = 0; k < 4; k++) begin
        if (beat == 2'(k)) begin
          odd_select_1[y] = signed_term(odd_product(fundamental_1, matrix(4*k+1, y)), matrix(4*k+1, y));
          odd_select_3[y] = signed_term(odd_product(fundamental_3, matrix(4*k+3, y)), matrix(4*k+3, y));
        end
      end
    end
    for (int y = 0; y < 4; y++) begin
      eo_select[y] = '0;
      ee_select[y] = '0;
      for (int k = 0; k < 4; k++) begin
        if (beat == 2'(k)) begin
          eo_select[y] = signed_term(eo_product(multiple_2, matrix(4*k+2, y)), matrix(4*k+2, y));
          ee_select[y] = signed_term(ee_product(multiple_0, matrix(4*k, y)), matrix(4*k, y));
        end
      end
    end
  end

  logic product_valid;
  logic [1:0] product_beat;
  logic [3:0] product_first;
  logic [TAG_W-1:0] product_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (enable) begin
      product_valid <= in_valid;
    end
  end

  logic term_clk;

  cclm_clock_gate u_term_gate (
    .clk       (clk),
    .enable    (enable && in_valid),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk) begin
    product_beat <= beat;
    product_first <= {4{beat == 2'd0}};
    product_tag <= in_tag;
    odd_term_1 <= odd_select_1;
    odd_term_3 <= odd_select_3;
    eo_term <= eo_select;
    ee_term <= ee_select;
  end

  // carries of the inverted terms
  logic [7:0] odd_carry_1;
  logic [7:0] odd_carry_3;
  logic [3:0] eo_carry;
  logic [3:0] ee_carry;

  always_comb begin
    for (int y = 0; y < 8; y++) begin
      odd_carry_1[y] = 1'b0;
      odd_carry_3[y] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (product_beat == 2'(k)) begin
          odd_carry_1[y] = matrix(4*k+1, y) < 0;
          odd_carry_3[y] = matrix(4*k+3, y) < 0;
        end
      end
    end
    for (int y = 0; y < 4; y++) begin
      eo_carry[y] = 1'b0;
      ee_carry[y] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (product_beat == 2'(k)) begin
          eo_carry[y] = matrix(4*k+2, y) < 0;
          ee_carry[y] = matrix(4*k, y) < 0;
        end
      end
    end
  end

  // accumulation; the last beat writes the sums into the output hold
  logic signed [ODD_W-1:0] odd_acc [8];
  logic signed [EVEN_W-1:0] eo_acc [4];
  logic signed [EVEN_W-1:0] ee_acc [4];
  logic signed [ODD_W-1:0] odd_hold [8];
  logic signed [EVEN_W-1:0] eo_hold [4];
  logic signed [EVEN_W-1:0] ee_hold [4];
  logic [TAG_W-1:0] hold_tag;
  logic signed [ODD_W-1:0] odd_next [8];
  logic signed [EVEN_W-1:0] eo_next [4];
  logic signed [EVEN_W-1:0] ee_next [4];
  logic last_product;

  assign last_product = product_valid && product_beat == 2'd3;

  always_comb begin
    for (int y = 0; y < 8; y++) begin
      odd_next[y] = (product_first[y/4] ? '0 : odd_acc[y]) + ODD_W'(odd_term_1[y]) + ODD_W'(odd_term_3[y])
                  + ODD_W'(odd_carry_1[y]) + ODD_W'(odd_carry_3[y]);
    end
    for (int y = 0; y < 4; y++) begin
      eo_next[y] = (product_first[2] ? '0 : eo_acc[y]) + EVEN_W'(eo_term[y]) + EVEN_W'(eo_carry[y]);
      ee_next[y] = (product_first[3] ? ROUND : ee_acc[y]) + EVEN_W'(ee_term[y]) + EVEN_W'(ee_carry[y]);
    end
  end

  logic acc_clk;
  logic hold_clk;

  cclm_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (enable && product_valid && !last_product),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    odd_acc <= odd_next;
    eo_acc <= eo_next;
    ee_acc <= ee_next;
  end

  cclm_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (enable && last_product),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    odd_hold <= odd_next;
    eo_hold <= eo_next;
    ee_hold <= ee_next;
    hold_tag <= product_tag;
  end

  // output butterflies, one quad of x per cycle
  logic hold_valid;
  logic [1:0] hold_quad;
  logic [1:0] quad_next;
  logic [3:0] quad_select;

  assign quad_next = last_product ? 2'd0 : hold_quad + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_quad <= 2'd0;
    end else if (enable) begin
      if (last_product) begin
        hold_valid <= 1'b1;
      end else if (hold_quad == 2'd3) begin
        hold_valid <= 1'b0;
      end
      hold_quad <= quad_next;
    end
  end

  // quad decoded a cycle early, so no decoder sits in front of the output adders
  always_ff @(posedge clk) begin
    if (enable) begin
      quad_select <= 4'b0001 << quad_next;
    end
  end

  // lane i of quad q is ee[a] +/- eo[a] +/- odd[b]; a subtracted operand is selected inverted
  // and its carry added in the same adder
  logic signed [SUM_W-1:0] quad_sum [4];
  logic eo_subtract;
  logic odd_subtract;

  assign eo_subtract = quad_select[1] || quad_select[2];
  assign odd_subtract = quad_select[2] || quad_select[3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [EVEN_W-1:0] ee_operand;
      logic signed [EVEN_W-1:0] eo_operand;
      logic signed [ODD_W-1:0] odd_operand;
      ee_operand = (ee_hold[i] & {EVEN_W{quad_select[0] || quad_select[2]}})
                 | (ee_hold[3-i] & {EVEN_W{quad_select[1] || quad_select[3]}});
      eo_operand = (eo_hold[i] & {EVEN_W{quad_select[0]}})
                 | (~eo_hold[3-i] & {EVEN_W{quad_select[1]}})
                 | (~eo_hold[i] & {EVEN_W{quad_select[2]}})
                 | (eo_hold[3-i] & {EVEN_W{quad_select[3]}});
      odd_operand = (odd_hold[i] & {ODD_W{quad_select[0]}})
                  | (odd_hold[4+i] & {ODD_W{quad_select[1]}})
                  | (~odd_hold[7-i] & {ODD_W{quad_select[2]}})
                  | (~odd_hold[3-i] & {ODD_W{quad_select[3]}});
      quad_sum[i] = SUM_W'(ee_operand) + SUM_W'(eo_operand) + SUM_W'(odd_operand)
                  + SUM_W'(eo_subtract) + SUM_W'(odd_subtract);
    end
  end

  logic signed [SUM_W-1:0] sum [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= hold_valid;
    end
  end

  logic sum_clk;

  cclm_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (enable && hold_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= quad_sum;
    out_quad <= hold_quad;
    out_tag <= hold_tag;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (CLIP && sum[i][SUM_W-1:SHIFT+15] != {(SUM_W-SHIFT-15){sum[i][SUM_W-1]}}) begin
        out_data[i] = {sum[i][SUM_W-1], {15{!sum[i][SUM_W-1]}}};
      end else begin
        out_data[i] = sum[i][SHIFT+15:SHIFT];
      end
    end
  end

endmodule
