module cclm_fit
  import cclm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 start,
  input  logic                                 start_cr,
  input  logic                                 avail_left,
  input  logic                                 avail_top,
  input  logic                                 avail_top_right,
  input  logic                                 avail_below_left,
  input  logic [TEMPLATE_SLOTS*TEMPLATE_W-1:0] template_samples,
  output logic                                 ready,
  output logic                                 done,
  output logic                                 done_cr,
  output logic [1:0]                           done_mode,
  output logic signed [SLOPE_W-1:0]            slope,
  output logic [SHIFT_W-1:0]                   shift,
  output logic signed [OFFSET_W-1:0]           offset,
  output logic                                 poisoned
);

  localparam int STAGES = 9;

  // the three models share one datapath and are issued on consecutive cycles
  logic       issuing;
  logic [1:0] mode;
  logic       issue_cr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      mode <= 2'd0;
    end else if (start) begin
      issuing <= 1'b1;
      mode <= 2'd1;
    end else if (issuing) begin
      issuing <= mode != 2'd2;
      mode <= (mode == 2'd2) ? 2'd0 : mode + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_cr <= start_cr;
    end
  end

  assign ready = !issuing;

  logic       select;
  logic       select_cr;
  logic [1:0] select_mode;

  assign select = start | issuing;
  assign select_cr = start ? start_cr : issue_cr;
  assign select_mode = start ? 2'd0 : mode;

  // stage control
  logic [STAGES:1] valid;
  logic [STAGES:1] is_cr;
  logic [1:0]      stage_mode [STAGES:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], select};
    end
  end

  always_ff @(posedge clk) begin
    is_cr <= {is_cr[STAGES-1:1], select_cr};
    stage_mode[1] <= select_mode;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_mode[stage] <= stage_mode[stage-1];
    end
  end

  assign done = valid[STAGES];
  assign done_cr = is_cr[STAGES];
  assign done_mode = stage_mode[STAGES];


  // sample selection
  logic [3:0]  pick [4];
  logic        no_samples;

  always_comb begin
    pick[0] = 4'd0;
    pick[1] = 4'd2;
    pick[2] = 4'd3;
    pick[3] = 4'd5;
    no_samples = 1'b0;
    if (select_mode == 2'd0) begin
      if (avail_top && avail_left) begin
        pick[0] = 4'd1;
        pick[1] = 4'd4;
        pick[2] = 4'd9;
        pick[3] = 4'd12;
      end else if (avail_left) begin
        pick[0] = 4'd8;
        pick[1] = 4'd10;
        pick[2] = 4'd11;
        pick[3] = 4'd13;
      end else begin
        no_samples = !avail_top;
      end
    end else if (select_mode == 2'd1) begin
      if (avail_below_left) begin
        pick[0] = 4'd9;
        pick[1] = 4'd12;
        pick[2] = 4'd14;
        pick[3] = 4'd15;
      end else begin
        pick[0] = 4'd8;
        pick[1] = 4'd10;
        pick[2] = 4'd11;
        pick[3] = 4'd13;
      end
      no_samples = !avail_left;
    end else begin
      if (avail_top_right) begin
        pick[0] = 4'd1;
        pick[1] = 4'd4;
        pick[2] = 4'd6;
        pick[3] = 4'd7;
      end
      no_samples = !avail_top;
    end
  end

  logic [9:0] luma_s1 [4];
  logic [9:0] chroma_s1 [4];
  logic       poison_s1;
  logic       none_s1;

  always_ff @(posedge clk) begin
    if (select) begin
      for (int i = 0; i < 4; i++) begin
        luma_s1[i] <= template_samples[TEMPLATE_W*pick[i] +: 10];
        chroma_s1[i] <= select_cr ? template_samples[TEMPLATE_W*pick[i]+20 +: 10]
                                 : template_samples[TEMPLATE_W*pick[i]+10 +: 10];
      end
      poison_s1 <= !no_samples & (template_samples[TEMPLATE_W*pick[0]+30] | template_samples[TEMPLATE_W*pick[1]+30]
                                  | template_samples[TEMPLATE_W*pick[2]+30] | template_samples[TEMPLATE_W*pick[3]+30]);
      none_s1 <= no_samples;
    end
  end

  // minimum and maximum, first swaps inside each group
  logic [9:0] luma_s2 [4];
  logic [9:0] chroma_s2 [4];
  logic       poison_s2;
  logic       none_s2;
  logic       swap_min;
  logic       swap_max;

  assign swap_min = luma_s1[0] > luma_s1[2];
  assign swap_max = luma_s1[1] > luma_s1[3];

  // order in stage 2: minimum pair (low, high) then maximum pair (low, high)
  always_ff @(posedge clk) begin
    luma_s2[0] <= swap_min ? luma_s1[2] : luma_s1[0];
    luma_s2[1] <= swap_min ? luma_s1[0] : luma_s1[2];
    luma_s2[2] <= swap_max ? luma_s1[3] : luma_s1[1];
    luma_s2[3] <= swap_max ? luma_s1[1] : luma_s1[3];
    chroma_s2[0] <= swap_min ? chroma_s1[2] : chroma_s1[0];
    chroma_s2[1] <= swap_min ? chroma_s1[0] : chroma_s1[2];
    chroma_s2[2] <= swap_max ? chroma_s1[3] : chroma_s1[1];
    chroma_s2[3] <= swap_max ? chroma_s1[1] : chroma_s1[3];
    poison_s2 <= poison_s1;
    none_s2 <= none_s1;
  end

  // group swap and cross swap resolved together with the rounded pair averages
  logic       groups_swapped;
  logic       cross_swapped;
  logic [9:0] luma_ab;
  logic [9:0] luma_cd;
  logic [9:0] luma_ac;
  logic [9:0] luma_bd;
  logic [9:0] chroma_ab;
  logic [9:0] chroma_cd;
  logic [9:0] chroma_ac;
  logic [9:0] chroma_bd;

  assign groups_swapped = luma_s2[0] > luma_s2[3];
  assign cross_swapped = luma_s2[1] > luma_s2[2];

  assign luma_ab = 10'((11'(luma_s2[0]) + 11'(luma_s2[1]) + 11'd1) >> 1);
  assign luma_cd = 10'((11'(luma_s2[2]) + 11'(luma_s2[3]) + 11'd1) >> 1);
  assign luma_ac = 10'((11'(luma_s2[0]) + 11'(luma_s2[2]) + 11'd1) >> 1);
  assign luma_bd = 10'((11'(luma_s2[1]) + 11'(luma_s2[3]) + 11'd1) >> 1);
  assign chroma_ab = 10'((11'(chroma_s2[0]) + 11'(chroma_s2[1]) + 11'd1) >> 1);
  assign chroma_cd = 10'((11'(chroma_s2[2]) + 11'(chroma_s2[3]) + 11'd1) >> 1);
  assign chroma_ac = 10'((11'(chroma_s2[0]) + 11'(chroma_s2[2]) + 11'd1) >> 1);
  assign chroma_bd = 10'((11'(chroma_s2[1]) + 11'(chroma_s2[3]) + 11'd1) >> 1);

  logic [9:0] max_luma_s3;
  logic [9:0] min_luma_s3;
  logic [9:0] max_chroma_s3;
  logic [9:0] min_chroma_s3;
  logic       poison_s3;
  logic       none_s3;

  // after a group swap the cross test cannot hold, so three outcomes remain
  always_ff @(posedge clk) begin
    if (groups_swapped) begin
      max_luma_s3 <= luma_ab;
      min_luma_s3 <= luma_cd;
      max_chroma_s3 <= chroma_ab;
      min_chroma_s3 <= chroma_cd;
    end else if (cross_swapped) begin
      max_luma_s3 <= luma_bd;
      min_luma_s3 <= luma_ac;
      max_chroma_s3 <= chroma_bd;
      min_chroma_s3 <= chroma_ac;
    end else begin
      max_luma_s3 <= luma_cd;
      min_luma_s3 <= luma_ab;
      max_chroma_s3 <= chroma_cd;
      min_chroma_s3 <= chroma_ab;
    end
    poison_s3 <= poison_s2;
    none_s3 <= none_s2;
  end

  // differences
  logic [9:0]        diff_s4;
  logic signed [10:0] diff_chroma_s4;
  logic [9:0]        abs_chroma_s4;
  logic [9:0]        min_luma_s4;
  logic [9:0]        min_chroma_s4;
  logic              poison_s4;
  logic              none_s4;
  logic [10:0]       chroma_up;
  logic [9:0]        chroma_down;

  assign chroma_up = 11'(max_chroma_s3) - 11'(min_chroma_s3);
  assign chroma_down = min_chroma_s3 - max_chroma_s3;

  always_ff @(posedge clk) begin
    diff_s4 <= max_luma_s3 - min_luma_s3;
    diff_chroma_s4 <= signed'(chroma_up);
    abs_chroma_s4 <= chroma_up[10] ? chroma_down : chroma_up[9:0];
    min_luma_s4 <= min_luma_s3;
    min_chroma_s4 <= min_chroma_s3;
    poison_s4 <= poison_s3;
    none_s4 <= none_s3;
  end

  // division, normalization and table
  logic [3:0]  log_diff;
  logic [3:0]  log_chroma;
  logic [9:0]  chroma_lead;
  logic [13:0] diff_scaled;
  logic [3:0]  norm_diff;
  logic [2:0]  divisor_low;

  always_comb begin
    log_diff = 4'd0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (diff_s4[bit_index]) begin
        log_diff = 4'(bit_index);
      end
    end
    log_chroma = 4'd0;
    chroma_lead = 10'd0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (abs_chroma_s4[bit_index]) begin
        log_chroma = 4'(bit_index + 1);
        chroma_lead = 10'd1 << bit_index;
      end
    end
  end

  assign diff_scaled = {diff_s4, 4'b0000};
  assign norm_diff = diff_scaled[log_diff +: 4];

  // divSigTable with its leading 8 dropped
  always_comb begin
    case (norm_diff)
      4'd0: divisor_low = 3'd0;
      4'd1: divisor_low = 3'd7;
      4'd2: divisor_low = 3'd6;
      4'd3: divisor_low = 3'd5;
      4'd4: divisor_low = 3'd5;
      4'd5: divisor_low = 3'd4;
      4'd6: divisor_low = 3'd4;
      4'd7: divisor_low = 3'd3;
      4'd8: divisor_low = 3'd3;
      4'd9: divisor_low = 3'd2;
      4'd10: divisor_low = 3'd2;
      4'd11: divisor_low = 3'd1;
      4'd12: divisor_low = 3'd1;
      4'd13: divisor_low = 3'd1;
      4'd14: divisor_low = 3'd1;
      default: divisor_low = 3'd0;
    endcase
  end

  logic [3:0]         log_diff_s5;
  logic               norm_nonzero_s5;
  logic [3:0]         log_chroma_s5;
  logic [9:0]         rounding_s5;
  logic [2:0]         divisor_low_s5;
  logic signed [10:0] diff_chroma_s5;
  logic [9:0]         min_luma_s5;
  logic [9:0]         min_chroma_s5;
  logic               flat_s5;
  logic               poison_s5;
  logic               none_s5;

  always_ff @(posedge clk) begin
    log_diff_s5 <= log_diff;
    norm_nonzero_s5 <= norm_diff != 4'd0;
    log_chroma_s5 <= log_chroma;
    rounding_s5 <= chroma_lead;
    divisor_low_s5 <= divisor_low;
    diff_chroma_s5 <= diff_chroma_s4;
    min_luma_s5 <= min_luma_s4;
    min_chroma_s5 <= min_chroma_s4;
    flat_s5 <= diff_s4 == 10'd0;
    poison_s5 <= poison_s4;
    none_s5 <= none_s4;
  end

  // chroma difference times the table entry, rounded by half of 1 << y, which is the leading one of |diffC|
  logic signed [15:0] product;
  logic signed [5:0]  shift_raw;

  assign product = 16'(diff_chroma_s5) * 16'(signed'({2'b01, divisor_low_s5})) + signed'({6'b000000, rounding_s5});
  assign shift_raw = 6'sd3 + signed'(6'(log_diff_s5)) + signed'(6'(norm_nonzero_s5)) - signed'(6'(log_chroma_s5));

  logic signed [15:0] product_s6;
  logic [3:0]         log_chroma_s6;
  logic signed [5:0]  shift_raw_s6;
  logic [9:0]         min_luma_s6;
  logic [9:0]         min_chroma_s6;
  logic               flat_s6;
  logic               poison_s6;
  logic               none_s6;

  always_ff @(posedge clk) begin
    product_s6 <= product;
    log_chroma_s6 <= log_chroma_s5;
    shift_raw_s6 <= shift_raw;
    min_luma_s6 <= min_luma_s5;
    min_chroma_s6 <= min_chroma_s5;
    flat_s6 <= flat_s5 | none_s5;
    poison_s6 <= poison_s5;
    none_s6 <= none_s5;
  end

  // slope and shift, clamped where 3 + x - y falls below 1
  logic signed [15:0]     slope_raw;
  logic                   clamp;
  logic signed [SLOPE_W-1:0] slope_value;
  logic [SHIFT_W-1:0]     shift_value;

  assign slope_raw = product_s6 >>> log_chroma_s6;
  assign clamp = shift_raw_s6 < 6'sd1;

  always_comb begin
    if (flat_s6) begin
      slope_value = '0;
      shift_value = '0;
    end else if (clamp) begin
      if (product_s6 < 0) begin
        slope_value = -5'sd15;
      end else if (slope_raw != 16'sd0) begin
        slope_value = 5'sd15;
      end else begin
        slope_value = '0;
      end
      shift_value = 4'd1;
    end else begin
      slope_value = slope_raw[SLOPE_W-1:0];
      shift_value = shift_raw_s6[SHIFT_W-1:0];
    end
  end

  logic signed [SLOPE_W-1:0] slope_s7;
  logic [SHIFT_W-1:0]        shift_s7;
  logic [9:0]                min_luma_s7;
  logic [9:0]                min_chroma_s7;
  logic                      poison_s7;
  logic                      none_s7;

  always_ff @(posedge clk) begin
    slope_s7 <= slope_value;
    shift_s7 <= shift_value;
    min_luma_s7 <= min_luma_s6;
    min_chroma_s7 <= min_chroma_s6;
    poison_s7 <= poison_s6;
    none_s7 <= none_s6;
  end

  // slope times the minimum luma
  logic signed [SLOPE_W-1:0] slope_s8;
  logic [SHIFT_W-1:0]        shift_s8;
  logic signed [15:0]        scaled_min_s8;
  logic [9:0]                min_chroma_s8;
  logic                      poison_s8;
  logic                      none_s8;

  always_ff @(posedge clk) begin
    slope_s8 <= slope_s7;
    shift_s8 <= shift_s7;
    scaled_min_s8 <= 16'(slope_s7) * signed'({6'b000000, min_luma_s7});
    min_chroma_s8 <= min_chroma_s7;
    poison_s8 <= poison_s7;
    none_s8 <= none_s7;
  end

  // offset
  logic signed [OFFSET_W-1:0] offset_value;

  assign offset_value = none_s8 ? OFFSET_W'(512)
                                : signed'(OFFSET_W'(min_chroma_s8)) - (scaled_min_s8 >>> shift_s8);

  always_ff @(posedge clk) begin
    slope <= slope_s8;
    shift <= shift_s8;
    offset <= offset_value;
    poisoned <= poison_s8;
  end

endmodule
