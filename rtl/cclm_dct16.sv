module cclm_dct16 #(
  parameter  int IN_W  = 11,
  parameter  int SHIFT = 5,
  parameter  int TAG_W = 1,
  localparam int ACC_W = IN_W + 10,
  localparam int OUT_W = ACC_W - SHIFT
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  in_valid,
  input  logic [3:0][IN_W-1:0]  in_data,
  input  logic [TAG_W-1:0]      in_tag,
  output logic                  out_valid,
  output logic [15:0][OUT_W-1:0] out_data,
  output logic [TAG_W-1:0]      out_tag
);

  // The magnitudes in a row of T add up to 1024 at most, so every sum of a row with the rounding
  // offset fits in IN_W + 10 bits.
  localparam int DIFF_W = IN_W + 1;
  localparam int EVEN_W = IN_W + 2;
  localparam int PROD_W = IN_W + 9;
  localparam logic signed [ACC_W-1:0] ROUND = ACC_W'(1) <<< (SHIFT - 1);

  // The butterfly pairs (a, 7 - a) are taken in the order 7, 1, 3, 2 for a. In that order every
  // odd and every eo accumulator can pass to its neighbour slot after each phase while keeping
  // one constant per slot and product, so the accumulators need no product multiplexers.
  localparam int PAIR_A [4] = '{7, 1, 3, 2};
  localparam int PAIR_B [4] = '{0, 6, 4, 5};

  // odd slots: constants on a and b, add (1) or subtract (0) in each phase
  localparam int ODD_CONST_A [8] = '{9, 87, 70, 80, 90, 25, 57, 43};
  localparam int ODD_CONST_B [8] = '{90, 25, 57, 43, 9, 87, 70, 80};
  localparam logic [3:0] ODD_ADD_A [8] = '{4'b1111, 4'b0011, 4'b0101, 4'b1000, 4'b1100, 4'b0100, 4'b1010, 4'b1001};
  localparam logic [3:0] ODD_ADD_B [8] = '{4'b0111, 4'b1011, 4'b1101, 4'b1111, 4'b1011, 4'b0011, 4'b1101, 4'b0001};
  localparam int ODD_OUTPUT [8] = '{3, 7, 5, 1, 13, 9, 11, 15};

  // eo slots
  localparam int EO_CONST [4] = '{89, 75, 18, 50};
  localparam logic [3:0] EO_ADD [4] = '{4'b0000, 4'b1110, 4'b1100, 4'b1000};
  localparam int EO_OUTPUT [4] = '{6, 14, 10, 2};

  // ee slots: outputs 0 and 8 stay, the 83 and 36 slots swap after each phase
  localparam logic [3:0] EE8_ADD = 4'b0101;
  localparam logic [3:0] EE83_ADD = 4'b1001;
  localparam logic [3:0] EE36_ADD = 4'b0011;

  function automatic logic signed [PROD_W-1:0] odd_product(input logic [7:0][PROD_W-1:0] fundamental, input int constant);
    case (constant)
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

  // a subtracted product is inverted here and its carry added with the accumulation
  function automatic logic signed [ACC_W-1:0] signed_term(input logic signed [PROD_W-1:0] value, input logic add);
    return ACC_W'(value) ^ {ACC_W{!add}};
  endfunction

  // collection of beats 0 to 2
  logic [1:0] beat;
  logic [2:0] tail;
  logic [1:0] beat_next;
  logic [2:0] tail_next;
  logic [11:0][IN_W-1:0] collect;
  logic last_beat;

  assign last_beat = in_valid && beat == 2'd3;
  assign beat_next = !rst_n ? 2'd0 : enable && in_valid ? beat + 2'd1 : beat;
  assign tail_next = !rst_n ? 3'b000 : enable ? {tail[1:0], last_beat} : tail;

  always_ff @(posedge clk) begin
    beat <= beat_next;
    tail <= tail_next;
  end

  for (genvar quad = 0; quad < 3; quad++) begin : g_collect
    logic quad_clk;
    logic [3:0][IN_W-1:0] quad_data;

    cclm_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable && in_valid && beat == 2'(quad)),
      .scan_en   (scan_en),
      .gated_clk (quad_clk)
    );

    always_ff @(posedge quad_clk) begin
      quad_data <= in_data;
    end

    assign collect[4*quad +: 4] = quad_data;
  end

  // Phase 0 runs as beat 3 arrives and phases 1 to 3 in the three cycles after. A sample is read
  // from its beat's register until the next vector's beat can overwrite it, and the six that
  // are needed later are held when beat 3 arrives (samples 14, 12, 13, 3, 2 and 5).
  logic [5:0][IN_W-1:0] late;
  logic [TAG_W-1:0] hold_tag;
  logic late_clk;

  cclm_clock_gate u_late_gate (
    .clk       (clk),
    .enable    (enable && last_beat),
    .scan_en   (scan_en),
    .gated_clk (late_clk)
  );

  always_ff @(posedge late_clk) begin
    late <= {collect[5], collect[2], collect[3], in_data[1], in_data[0], in_data[2]};
    hold_tag <= in_tag;
  end

  // phase decoded a cycle early, so no decoder sits in front of the butterflies
  logic phase_valid;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic [3:0] source;

  assign phase_valid = last_beat || tail != 3'b000;
  assign phase = tail[2] ? 2'd3 : tail[1] ? 2'd2 : tail[0] ? 2'd1 : 2'd0;
  assign phase_next = tail_next[2] ? 2'd3 : tail_next[1] ? 2'd2 : tail_next[0] ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    source <= 4'b0001 << phase_next;
  end

  function automatic logic signed [IN_W-1:0] pick(input logic [3:0] select, input logic [3:0][IN_W-1:0] value);
    logic [IN_W-1:0] picked;
    picked = '0;
    for (int p = 0; p < 4; p++) begin
      picked = picked | (value[p] & {IN_W{select[p]}});
    end
    return picked;
  endfunction

  // butterflies of the pair (PAIR_A, PAIR_B) of each phase
  logic signed [IN_W-1:0] sample_a;
  logic signed [IN_W-1:0] mirror_a;
  logic signed [IN_W-1:0] sample_b;
  logic signed [IN_W-1:0] mirror_b;
  logic signed [DIFF_W-1:0] even_a;
  logic signed [DIFF_W-1:0] even_b;

  assign sample_a = pick(source, {late[4], late[3], collect[1], collect[7]});
  assign mirror_a = pick(source, {late[2], late[1], late[0], collect[8]});
  assign sample_b = pick(source, {late[5], collect[4], collect[6], collect[0]});
  assign mirror_b = pick(source, {collect[10], collect[11], collect[9], in_data[3]});
  assign even_a = DIFF_W'(sample_a) + DIFF_W'(mirror_a);
  assign even_b = DIFF_W'(sample_b) + DIFF_W'(mirror_b);

  // registers that follow every enabled cycle
  logic stage_clk;

  cclm_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  logic butterfly_valid;
  logic [1:0] butterfly_phase;
  logic [TAG_W-1:0] butterfly_tag;
  logic signed [DIFF_W-1:0] odd_a;
  logic signed [DIFF_W-1:0] odd_b;
  logic signed [EVEN_W-1:0] even_sum;
  logic signed [EVEN_W-1:0] even_difference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      butterfly_valid <= 1'b0;
    end else if (enable) begin
      butterfly_valid <= phase_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    butterfly_phase <= phase;
    butterfly_tag <= hold_tag;
    odd_a <= DIFF_W'(sample_a) - DIFF_W'(mirror_a);
    odd_b <= DIFF_W'(sample_b) - DIFF_W'(mirror_b);
    even_sum <= EVEN_W'(even_a) + EVEN_W'(even_b);
    even_difference <= EVEN_W'(even_a) - EVEN_W'(even_b);
  end

  // shared constant multipliers
  logic signed [PROD_W-1:0] wide_a;
  logic signed [PROD_W-1:0] wide_b;
  logic signed [PROD_W-1:0] wide_eo;
  logic signed [PROD_W-1:0] wide_ee;

  assign wide_a = PROD_W'(odd_a);
  assign wide_b = PROD_W'(odd_b);
  assign wide_eo = PROD_W'(even_difference);
  assign wide_ee = PROD_W'(even_sum);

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

  logic product_valid;
  logic [1:0] product_phase;
  logic [TAG_W-1:0] product_tag;

  // phase decoded once per slot a stage early, so no decoder fans out to every accumulator bit
  logic [7:0] odd_first;
  logic [7:0] odd_add_a;
  logic [7:0] odd_add_b;
  logic [3:0] eo_first;
  logic [3:0] eo_add;
  logic [3:0] ee_first;
  logic [2:0] ee_add;
  logic [7:0][PROD_W-1:0] product_a;
  logic [7:0][PROD_W-1:0] product_b;
  logic signed [PROD_W-1:0] eo_9;
  logic signed [PROD_W-1:0] eo_25;
  logic signed [PROD_W-1:0] eo_75;
  logic signed [PROD_W-1:0] eo_89;
  logic signed [PROD_W-1:0] ee_1;
  logic signed [PROD_W-1:0] ee_9;
  logic signed [PROD_W-1:0] ee_83;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (enable) begin
      product_valid <= butterfly_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    product_phase <= butterfly_phase;
    product_tag <= butterfly_tag;
    odd_first <= {8{butterfly_phase == 2'd0}};
    eo_first <= {4{butterfly_phase == 2'd0}};
    ee_first <= {4{butterfly_phase == 2'd0}};
    for (int slot = 0; slot < 8; slot++) begin
      odd_add_a[slot] <= ODD_ADD_A[slot][butterfly_phase];
      odd_add_b[slot] <= ODD_ADD_B[slot][butterfly_phase];
    end
    for (int slot = 0; slot < 4; slot++) begin
      eo_add[slot] <= EO_ADD[slot][butterfly_phase];
    end
    ee_add <= {EE36_ADD[butterfly_phase], EE83_ADD[butterfly_phase], EE8_ADD[butterfly_phase]};
    product_a <= odd_fundamentals(wide_a);
    product_b <= odd_fundamentals(wide_b);
    eo_9 <= wide_eo + (wide_eo <<< 3);
    eo_25 <= wide_eo + (wide_eo <<< 3) + (wide_eo <<< 4);
    eo_75 <= ((wide_eo + (wide_eo <<< 2)) <<< 4) - (wide_eo + (wide_eo <<< 2));
    eo_89 <= ((wide_eo + (wide_eo <<< 2)) <<< 4) + wide_eo + (wide_eo <<< 3);
    ee_1 <= wide_ee;
    ee_9 <= wide_ee + (wide_ee <<< 3);
    ee_83 <= ((wide_ee + (wide_ee <<< 2)) <<< 4) + wide_ee + (wide_ee <<< 1);
  end

  // accumulators
  logic signed [ACC_W-1:0] odd_acc [8];
  logic signed [ACC_W-1:0] eo_acc [4];
  logic signed [ACC_W-1:0] ee0_acc;
  logic signed [ACC_W-1:0] ee8_acc;
  logic signed [ACC_W-1:0] ee83_acc;
  logic signed [ACC_W-1:0] ee36_acc;

  function automatic logic signed [PROD_W-1:0] eo_product(input int constant, input logic signed [PROD_W-1:0] p9,
                                                          input logic signed [PROD_W-1:0] p25, input logic signed [PROD_W-1:0] p75,
                                                          input logic signed [PROD_W-1:0] p89);
    case (constant)
      89: return p89;
      75: return p75;
      50: return PROD_W'(p25 <<< 1);
      default: return PROD_W'(p9 <<< 1);
    endcase
  endfunction

  logic acc_clk;

  cclm_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (enable && product_valid),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      odd_acc[slot] <= (odd_first[slot] ? ROUND : odd_acc[(slot+7)%8])
                     + signed_term(odd_product(product_a, ODD_CONST_A[slot]), odd_add_a[slot])
                     + signed_term(odd_product(product_b, ODD_CONST_B[slot]), odd_add_b[slot])
                     + ACC_W'(!odd_add_a[slot]) + ACC_W'(!odd_add_b[slot]);
    end
    for (int slot = 0; slot < 4; slot++) begin
      eo_acc[slot] <= (eo_first[slot] ? ROUND : eo_acc[(slot+3)%4])
                    + signed_term(eo_product(EO_CONST[slot], eo_9, eo_25, eo_75, eo_89), eo_add[slot])
                    + ACC_W'(!eo_add[slot]);
    end
    ee0_acc <= (ee_first[0] ? ROUND : ee0_acc) + (ACC_W'(ee_1) <<< 6);
    ee8_acc <= (ee_first[1] ? ROUND : ee8_acc) + signed_term(PROD_W'(ee_1 <<< 6), ee_add[0]) + ACC_W'(!ee_add[0]);
    ee83_acc <= (ee_first[2] ? ROUND : ee36_acc) + signed_term(ee_83, ee_add[1]) + ACC_W'(!ee_add[1]);
    ee36_acc <= (ee_first[3] ? ROUND : ee83_acc) + signed_term(PROD_W'(ee_9 <<< 2), ee_add[2]) + ACC_W'(!ee_add[2]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= product_valid && product_phase == 2'd3;
    end
  end

  always_ff @(posedge acc_clk) begin
    if (product_phase == 2'd3) begin
      out_tag <= product_tag;
    end
  end

  // The tail of a vector never meets the next vector's beat 3. The check starts after the first
  // reset of eight cycles or more, since a random start can leave a shorter low pulse ahead of
  // this unit. Synthesis removes these flops with the assertion.
  logic [7:0] reset_history = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], !rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && enable) begin
      assert (!(tail != 3'b000 && last_beat)) else $error("forward phases overlap");
    end
  end

  // outputs by frequency
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      out_data[ODD_OUTPUT[slot]] = odd_acc[slot][ACC_W-1:SHIFT];
    end
    for (int slot = 0; slot < 4; slot++) begin
      out_data[EO_OUTPUT[slot]] = eo_acc[slot][ACC_W-1:SHIFT];
    end
    out_data[0] = ee0_acc[ACC_W-1:SHIFT];
    out_data[4] = ee36_acc[ACC_W-1:SHIFT];
    out_data[8] = ee8_acc[ACC_W-1:SHIFT];
    out_data[12] = ee83_acc[ACC_W-1:SHIFT];
  end

endmodule
