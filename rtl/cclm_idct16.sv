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

  // The four phases of a vector run as beats 2 and 3 arrive and in the two cycles after. Each
  // phase takes two odd, one eo and one ee coefficient, in an order in which every odd and eo
  // accumulator passes to its neighbour slot after each phase and keeps one constant per slot
  // and product, as in the forward engine. Beats 0 and 1 and the late values are held until
  // their phase, and the next vector's beats write a hold no earlier than its last use.
  localparam int ODD_A_V [4] = '{7, 3, 15, 11};
  localparam int ODD_B_V [4] = '{9, 13, 1, 5};
  localparam int EO_V [4] = '{10, 2, 6, 14};
  localparam int EE_V [4] = '{8, 12, 0, 4};

  // output held by each slot in phase 0, which moves one slot on in each later phase
  localparam int ODD_START [8] = '{0, 2, 3, 1, 7, 5, 4, 6};
  localparam int EO_START [4] = '{0, 1, 3, 2};

  function automatic int odd_output(input int slot, input int phase);
    return ODD_START[(slot + 8 - phase) % 8];
  endfunction

  function automatic int eo_output(input int slot, input int phase);
    return EO_START[(slot + 4 - phase) % 4];
  endfunction

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  // beat count and phases
  logic [1:0] beat;
  logic [1:0] tail;
  logic [1:0] beat_next;
  logic [1:0] tail_next;
  logic phase_run;
  logic [1:0] phase;
  logic [1:0] phase_next;

  assign phase_run = (in_valid && beat[1]) || tail != 2'b00;
  assign phase = tail[1] ? 2'd3 : tail[0] ? 2'd2 : {1'b0, beat[0]};
  assign beat_next = !rst_n ? 2'd0 : enable && in_valid ? beat + 2'd1 : beat;
  assign tail_next = !rst_n ? 2'b00 : enable ? {tail[0], in_valid && beat == 2'd3} : tail;
  assign phase_next = tail_next[1] ? 2'd3 : tail_next[0] ? 2'd2 : {1'b0, beat_next[0]};

  // Phase and operand selects are decoded a cycle early. live_pair and staged_eo_select hold
  // other functions of the phase than source, so that synthesis does not merge them into it and
  // each drives only its own operands.
  logic [3:0] source;
  logic live_pair;
  logic staged_eo_select;

  always_ff @(posedge clk) begin
    beat <= beat_next;
    tail <= tail_next;
    source <= 4'b0001 << phase_next;
    live_pair <= !phase_next[1];
    staged_eo_select <= phase_next != 2'd0;
  end

  // holds of beats 0 and 1, and of the values used after their beat
  logic [3:0][15:0] early_0;
  logic [2:0][15:0] early_1;
  logic [15:0] late_odd_2;
  logic [15:0] late_eo_3;
  logic [TAG_W-1:0] late_tag;
  logic [3:0] beat_load;
  logic tail_load_2;

  for (genvar k = 0; k < 4; k++) begin : g_beat_load
    assign beat_load[k] = enable && in_valid && beat == 2'(k);
  end

  assign tail_load_2 = enable && tail[0];

  logic early_0_clk;
  logic early_1_clk;
  logic late_2_clk;
  logic late_3_clk;

  cclm_clock_gate u_early_0_gate (
    .clk       (clk),
    .enable    (beat_load[0]),
    .scan_en   (scan_en),
    .gated_clk (early_0_clk)
  );

  always_ff @(posedge early_0_clk) begin
    early_0 <= in_data;
  end

  cclm_clock_gate u_early_1_gate (
    .clk       (clk),
    .enable    (beat_load[1]),
    .scan_en   (scan_en),
    .gated_clk (early_1_clk)
  );

  always_ff @(posedge early_1_clk) begin
    early_1 <= in_data[2:0];
  end

  cclm_clock_gate u_late_2_gate (
    .clk       (clk),
    .enable    (beat_load[2]),
    .scan_en   (scan_en),
    .gated_clk (late_2_clk)
  );

  always_ff @(posedge late_2_clk) begin
    late_odd_2 <= in_data[3];
  end

  cclm_clock_gate u_late_3_gate (
    .clk       (clk),
    .enable    (beat_load[3]),
    .scan_en   (scan_en),
    .gated_clk (late_3_clk)
  );

  always_ff @(posedge late_3_clk) begin
    late_eo_3 <= in_data[2];
    late_tag <= in_tag;
  end

  // staged operands, each loaded in the cycle before the phase that reads it
  logic [15:0] staged_odd_a;
  logic [15:0] staged_odd_b;
  logic [15:0] staged_eo;
  logic [15:0] staged_ee;
  logic staged_a_clk;
  logic staged_pair_clk;
  logic staged_eo_clk;

  cclm_clock_gate u_staged_a_gate (
    .clk       (clk),
    .enable    (beat_load[1] || beat_load[2] || beat_load[3] || tail_load_2),
    .scan_en   (scan_en),
    .gated_clk (staged_a_clk)
  );

  always_ff @(posedge staged_a_clk) begin
    if (beat_load[2]) begin
      staged_odd_a <= early_0[3];
    end else if (tail[0]) begin
      staged_odd_a <= late_odd_2;
    end else begin
      staged_odd_a <= in_data[3];
    end
  end

  cclm_clock_gate u_staged_pair_gate (
    .clk       (clk),
    .enable    (beat_load[3] || tail_load_2),
    .scan_en   (scan_en),
    .gated_clk (staged_pair_clk)
  );

  always_ff @(posedge staged_pair_clk) begin
    if (tail[0]) begin
      staged_odd_b <= early_1[1];
      staged_ee <= early_1[0];
    end else begin
      staged_odd_b <= early_0[1];
      staged_ee <= early_0[0];
    end
  end

  cclm_clock_gate u_staged_eo_gate (
    .clk       (clk),
    .enable    (beat_load[2] || beat_load[3] || tail_load_2),
    .scan_en   (scan_en),
    .gated_clk (staged_eo_clk)
  );

  always_ff @(posedge staged_eo_clk) begin
    if (beat_load[2]) begin
      staged_eo <= early_0[2];
    end else if (tail[0]) begin
      staged_eo <= late_eo_3;
    end else begin
      staged_eo <= early_1[2];
    end
  end

  // coefficients of the phase
  logic signed [PROD_W-1:0] odd_a;
  logic signed [PROD_W-1:0] odd_b;
  logic signed [PROD_W-1:0] eo_in;
  logic signed [PROD_W-1:0] ee_in;

  assign odd_a = PROD_W'(signed'(staged_odd_a));
  assign odd_b = PROD_W'(signed'(live_pair ? in_data[1] : staged_odd_b));
  assign eo_in = PROD_W'(signed'(staged_eo_select ? staged_eo : in_data[2]));
  assign ee_in = PROD_W'(signed'(live_pair ? in_data[0] : staged_ee));

  // products, with the signs of the next accumulation decoded here
  logic [2:0][PROD_W-1:0] multiple_ee;
  logic signed [PROD_W-1:0] ee_select [4];
  logic [3:0] ee_negative;

  // The eo and ee multiples are sums of shifted copies, so that a carry-save tree and one adder
  // follow the operand select, rather than two adders in series.
  assign multiple_ee = {(ee_in <<< 6) + (ee_in <<< 4) + (ee_in <<< 1) + ee_in,
                        (ee_in <<< 3) + ee_in,
                        ee_in};

  always_comb begin
    for (int y = 0; y < 4; y++) begin
      ee_select[y] = '0;
      ee_negative[y] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        ee_select[y] = ee_select[y]
                     | ((ee_product(multiple_ee, matrix(EE_V[p], y)) ^ {PROD_W{matrix(EE_V[p], y) < 0}}) & {PROD_W{source[p]}});
        ee_negative[y] = ee_negative[y] || (source[p] && matrix(EE_V[p], y) < 0);
      end
    end
  end

  logic product_valid;
  logic product_last;
  logic [7:0] odd_add_a;
  logic [7:0] odd_add_b;
  logic [3:0] eo_add;
  logic [3:0] ee_carry;
  logic [7:0][PROD_W-1:0] product_a;
  logic [7:0][PROD_W-1:0] product_b;
  logic [3:0][PROD_W-1:0] product_eo;
  logic signed [PROD_W-1:0] ee_term [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (enable) begin
      product_valid <= phase_run;
    end
  end

  logic product_clk;

  cclm_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (enable && phase_run),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_last <= phase == 2'd3;
    for (int p = 0; p < 4; p++) begin
      if (phase == 2'(p)) begin
        for (int slot = 0; slot < 8; slot++) begin
          odd_add_a[slot] <= matrix(ODD_A_V[p], odd_output(slot, p)) >= 0;
          odd_add_b[slot] <= matrix(ODD_B_V[p], odd_output(slot, p)) >= 0;
        end
        for (int slot = 0; slot < 4; slot++) begin
          eo_add[slot] <= matrix(EO_V[p], eo_output(slot, p)) >= 0;
        end
      end
    end
    ee_carry <= ee_negative;
    product_a <= odd_fundamentals(odd_a);
    product_b <= odd_fundamentals(odd_b);
    product_eo <= {(eo_in <<< 6) + (eo_in <<< 4) + (eo_in <<< 3) + eo_in,
                   (eo_in <<< 6) + (eo_in <<< 3) + (eo_in <<< 1) + eo_in,
                   (eo_in <<< 4) + (eo_in <<< 3) + eo_in,
                   (eo_in <<< 3) + eo_in};
    ee_term <= ee_select;
  end

  // accumulation; the last phase writes the sums into the output hold by output
  logic signed [ODD_W-1:0] odd_acc [8];
  logic signed [EVEN_W-1:0] eo_acc [4];
  logic signed [EVEN_W-1:0] ee_acc [4];
  logic signed [ODD_W-1:0] odd_next [8];
  logic signed [EVEN_W-1:0] eo_next [4];
  logic signed [EVEN_W-1:0] ee_next [4];
  logic last_product;
  logic acc_clear;

  assign last_product = product_valid && product_last;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic signed [PROD_W-1:0] term_a;
      logic signed [PROD_W-1:0] term_b;
      term_a = odd_product(product_a, magnitude(matrix(ODD_A_V[0], ODD_START[slot]))) ^ {PROD_W{!odd_add_a[slot]}};
      term_b = odd_product(product_b, magnitude(matrix(ODD_B_V[0], ODD_START[slot]))) ^ {PROD_W{!odd_add_b[slot]}};
      odd_next[slot] = odd_acc[(slot+7)%8] + ODD_W'(term_a) + ODD_W'(term_b)
                     + ODD_W'(!odd_add_a[slot]) + ODD_W'(!odd_add_b[slot]);
    end
    for (int slot = 0; slot < 4; slot++) begin
      logic signed [PROD_W-1:0] term;
      term = eo_product(product_eo, magnitude(matrix(EO_V[0], EO_START[slot]))) ^ {PROD_W{!eo_add[slot]}};
      eo_next[slot] = eo_acc[(slot+3)%4] + EVEN_W'(term) + EVEN_W'(!eo_add[slot]);
    end
    for (int y = 0; y < 4; y++) begin
      ee_next[y] = ee_acc[y] + EVEN_W'(ee_term[y]) + EVEN_W'(ee_carry[y]);
    end
  end

  // The accumulators are cleared by the last phase and by reset rather than by a select in
  // front of the adders, so the wide clear sits after the sums, off the path from the products.
  assign acc_clear = product_last || !rst_n;

  logic acc_clk;

  cclm_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    ((enable && product_valid) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      odd_acc[slot] <= acc_clear ? '0 : odd_next[slot];
    end
    for (int slot = 0; slot < 4; slot++) begin
      eo_acc[slot] <= acc_clear ? '0 : eo_next[slot];
      ee_acc[slot] <= acc_clear ? ROUND : ee_next[slot];
    end
  end

  // A phase of the tail never meets beat 2 or 3 of the next vector. The check starts after the
  // first reset of eight cycles or more, since a random start can leave a shorter low pulse
  // ahead of this unit. Synthesis removes these flops with the assertion.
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
      assert (!(tail != 2'b00 && in_valid && beat[1])) else $error("inverse phases overlap");
    end
  end

  // output butterflies, one quad of x per cycle
  logic hold_valid;
  logic [1:0] hold_quad;
  logic [1:0] quad_next;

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

  // Lane i of quad q is ee[a] +/- eo[a] +/- odd[b]. Rather than select these for the quad, the
  // holds are permuted after each quad so that lane i always adds ee_hold[i], eo_hold[i] and
  // odd_hold[i], with the subtracted ones stored inverted and their carries added here.
  //   ee:  reversed after every quad
  //   eo:  reversed after every quad, and inverted after quads 0 and 2
  //   odd: halves swapped after quads 0 and 2, each half reversed and inverted after quad 1
  logic signed [ODD_W-1:0] odd_hold [8];
  logic signed [EVEN_W-1:0] eo_hold [4];
  logic signed [EVEN_W-1:0] ee_hold [4];
  logic [TAG_W-1:0] hold_tag;
  logic eo_subtract;
  logic odd_subtract;
  logic hold_clk;

  cclm_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (enable && (last_product || hold_valid)),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (last_product) begin
      for (int slot = 0; slot < 8; slot++) begin
        odd_hold[odd_output(slot, 3)] <= odd_next[slot];
      end
      for (int slot = 0; slot < 4; slot++) begin
        eo_hold[eo_output(slot, 3)] <= eo_next[slot];
      end
      ee_hold <= ee_next;
      hold_tag <= late_tag;
    end else begin
      for (int i = 0; i < 4; i++) begin
        ee_hold[i] <= ee_hold[3-i];
        eo_hold[i] <= eo_hold[3-i] ^ {EVEN_W{!hold_quad[0]}};
        if (hold_quad[0]) begin
          odd_hold[i] <= ~odd_hold[3-i];
          odd_hold[4+i] <= ~odd_hold[7-i];
        end else begin
          odd_hold[i] <= odd_hold[4+i];
          odd_hold[4+i] <= odd_hold[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      eo_subtract <= quad_next == 2'd1 || quad_next == 2'd2;
      odd_subtract <= quad_next[1];
    end
  end

  logic signed [SUM_W-1:0] quad_sum [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      quad_sum[i] = SUM_W'(ee_hold[i]) + SUM_W'(eo_hold[i]) + SUM_W'(odd_hold[i])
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
