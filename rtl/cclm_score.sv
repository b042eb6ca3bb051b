module cclm_score
  import cclm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       start,
  input  logic                       block_parity,
  input  logic [5:0]                 block_qp,
  input  logic                       order_bottom,
  output logic                       idle,

  input  logic                       fit_done,
  input  logic                       fit_cr,
  input  logic [1:0]                 fit_mode,
  input  logic signed [SLOPE_W-1:0]  fit_slope,
  input  logic [SHIFT_W-1:0]         fit_shift,
  input  logic signed [OFFSET_W-1:0] fit_offset,
  input  logic                       fit_poisoned,

  output logic                       luma_read_enable,
  output logic                       luma_read_parity,
  output logic [5:0]                 luma_read_address,
  input  logic                       luma_read_grant,
  input  logic [39:0]                luma_read_data_0,
  input  logic [39:0]                luma_read_data_1,
  output logic                       cb_read_enable,
  output logic                       cr_read_enable,
  output logic [6:0]                 orig_read_address,
  input  logic [39:0]                cb_read_data,
  input  logic [39:0]                cr_read_data,

  output logic                       decision_valid,
  output logic [1:0]                 decision_mode,
  output logic [COST_W-1:0]          decision_cost,
  output logic                       decision_error,
  output logic                       resgen_start,

  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [43:0]                res_data,
  output logic [5:0]                 res_qp,
  output logic                       res_order_bottom,

  input  logic                       recon_parity,
  output logic signed [SLOPE_W-1:0]  recon_slope_cb,
  output logic [SHIFT_W-1:0]         recon_shift_cb,
  output logic signed [OFFSET_W-1:0] recon_offset_cb,
  output logic signed [SLOPE_W-1:0]  recon_slope_cr,
  output logic [SHIFT_W-1:0]         recon_shift_cr,
  output logic signed [OFFSET_W-1:0] recon_offset_cr
);

  // width 8 scores Cb and Cr side by side, width 2 takes each memory word in two halves
  localparam int SCORE_LANES = (SCORE_WIDTH == 8) ? 2 : 1;
  localparam int SAMPLES = (SCORE_WIDTH == 2) ? 2 : 4;
  localparam int HALVES = 4 / SAMPLES;
  localparam int FIFO_DEPTH = 9;

  // models of the block, loaded by the fit
  logic                       model_clk;
  logic signed [SLOPE_W-1:0]  model_slope [2][3];
  logic [SHIFT_W-1:0]         model_shift [2][3];
  logic signed [OFFSET_W-1:0] model_offset [2][3];
  logic                       model_poisoned [3];
  logic [1:0]                 loaded;

  cclm_clock_gate u_model_gate (
    .clk       (clk),
    .enable    (fit_done),
    .scan_en   (scan_en),
    .gated_clk (model_clk)
  );

  always_ff @(posedge model_clk) begin
    if (fit_done) begin
      model_slope[fit_cr][fit_mode] <= fit_slope;
      model_shift[fit_cr][fit_mode] <= fit_shift;
      model_offset[fit_cr][fit_mode] <= fit_offset;
      if (!fit_cr) begin
        model_poisoned[fit_mode] <= fit_poisoned;
      end
    end
  end

  // sequencer
  typedef enum logic [2:0] {
    IDLE,
    SCORE,
    DRAIN,
    DECIDE,
    RESGEN,
    FLUSH
  } state_t;

  state_t     state;
  logic       parity;
  logic       comp;
  logic [3:0] sub_block;
  logic [1:0] model;
  logic [1:0] row;
  logic       half;
  logic [5:0] beat;
  logic       want;
  logic       issue;
  logic       last_step;
  logic       step_done_half;
  logic       models_ready;
  logic       fifo_space;
  logic [3:0] fifo_count;
  logic [3:0] occupancy;
  logic       cost_final;
  logic [1:0] winner;

  assign idle = state == IDLE;
  assign step_done_half = (HALVES == 1) || half;
  assign models_ready = (SCORE_LANES == 2) ? (loaded == 2'b11) : loaded[comp];

  always_comb begin
    want = 1'b0;
    if (state == SCORE) begin
      want = models_ready;
    end else if (state == RESGEN) begin
      want = fifo_space;
    end
  end

  assign issue = want && luma_read_grant;
  assign last_step = step_done_half && ((state == SCORE) ? (row == 2'd3 && model == 2'd2 && sub_block == 4'd15
                                                             && (SCORE_LANES == 2 || comp))
                                                          : (beat == 6'd63 && comp));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      loaded <= 2'b00;
    end else begin
      if (fit_done && fit_mode == 2'd2) begin
        loaded[fit_cr] <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCORE;
          end
        end
        SCORE: begin
          if (issue && last_step) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (cost_final) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= RESGEN;
          loaded <= 2'b00;
        end
        RESGEN: begin
          if (issue && last_step) begin
            state <= FLUSH;
          end
        end
        default: begin
          if (occupancy == 4'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // step counters, innermost first: half, row, model, sub-block, component for scoring, half, beat, component for residuals
  always_ff @(posedge clk) begin
    if (start || (state == DECIDE)) begin
      comp <= 1'b0;
      sub_block <= 4'd0;
      model <= 2'd0;
      row <= 2'd0;
      half <= 1'b0;
      beat <= 6'd0;
    end else if (issue) begin
      half <= (HALVES == 2) ? !half : 1'b0;
      if (step_done_half) begin
        if (state == RESGEN) begin
          beat <= beat + 6'd1;
          if (beat == 6'd63) begin
            comp <= !comp;
          end
        end else begin
          row <= row + 2'd1;
          if (row == 2'd3) begin
            model <= (model == 2'd2) ? 2'd0 : model + 2'd1;
            if (model == 2'd2) begin
              sub_block <= sub_block + 4'd1;
              if (sub_block == 4'd15 && SCORE_LANES == 1) begin
                comp <= !comp;
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      parity <= block_parity;
      res_qp <= block_qp;
    end
    if (state == DECIDE) begin
      res_order_bottom <= order_bottom;
    end
  end

  // memory reads: each original word is read once per sub-block and kept for the other two models
  logic [5:0] word;
  logic       from_memory;

  assign word = (state == RESGEN) ? beat : {sub_block[3:2], row, sub_block[1:0]};
  assign from_memory = !half && ((state == RESGEN) || model == 2'd0);

  assign luma_read_enable = want;
  assign luma_read_parity = parity;
  assign luma_read_address = word;
  assign orig_read_address = {parity, word};
  assign cb_read_enable = issue && from_memory && (SCORE_LANES == 2 ? (state == SCORE || !comp) : !comp);
  assign cr_read_enable = issue && from_memory && (SCORE_LANES == 2 ? (state == SCORE || comp) : comp);

  // pipeline control
  logic       stage_valid [1:12];
  logic       stage_resgen [1:8];
  logic       stage_comp [1:2];
  logic [1:0] stage_model [1:12];
  logic [1:0] stage_row [1:8];
  logic       stage_half [1:8];
  logic       stage_memory [1:2];
  logic       stage_parity [1:2];
  logic       stage_last [1:12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 12; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue;
      for (int stage = 2; stage <= 8; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
      stage_valid[9] <= stage_valid[8] && !stage_resgen[8] && stage_row[8] == 2'd3 && (HALVES == 1 || stage_half[8]);
      for (int stage = 10; stage <= 12; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_resgen[1] <= state == RESGEN;
    stage_comp[1] <= comp;
    stage_model[1] <= model;
    stage_row[1] <= row;
    stage_half[1] <= half;
    stage_memory[1] <= from_memory;
    stage_parity[1] <= parity;
    stage_last[1] <= last_step && state == SCORE;
    stage_memory[2] <= stage_memory[1];
    stage_parity[2] <= stage_parity[1];
    for (int stage = 2; stage <= 8; stage++) begin
      stage_resgen[stage] <= stage_resgen[stage-1];
      stage_half[stage] <= stage_half[stage-1];
    end
    stage_comp[2] <= stage_comp[1];
    for (int stage = 2; stage <= 12; stage++) begin
      stage_model[stage] <= stage_model[stage-1];
      stage_last[stage] <= stage_last[stage-1];
    end
    for (int stage = 2; stage <= 8; stage++) begin
      stage_row[stage] <= stage_row[stage-1];
    end
  end

  // winner models, one set for each block parity, kept for the reconstruction
  logic                       winner_clk;
  logic                       winner_parity;
  logic signed [SLOPE_W-1:0]  winner_slope [2][2];
  logic [SHIFT_W-1:0]         winner_shift [2][2];
  logic signed [OFFSET_W-1:0] winner_offset [2][2];

  cclm_clock_gate u_winner_gate (
    .clk       (clk),
    .enable    (decision_valid),
    .scan_en   (scan_en),
    .gated_clk (winner_clk)
  );

  assign winner_parity = parity;

  always_ff @(posedge winner_clk) begin
    if (decision_valid) begin
      for (int component = 0; component < 2; component++) begin
        winner_slope[winner_parity][component] <= model_slope[component][decision_mode];
        winner_shift[winner_parity][component] <= model_shift[component][decision_mode];
        winner_offset[winner_parity][component] <= model_offset[component][decision_mode];
      end
    end
  end

  assign recon_slope_cb = winner_slope[recon_parity][0];
  assign recon_shift_cb = winner_shift[recon_parity][0];
  assign recon_offset_cb = winner_offset[recon_parity][0];
  assign recon_slope_cr = winner_slope[recon_parity][1];
  assign recon_shift_cr = winner_shift[recon_parity][1];
  assign recon_offset_cr = winner_offset[recon_parity][1];

  // prediction, residual and Hadamard for each scoring lane
  logic [39:0]        luma_word;
  logic signed [12:0] residual_row [SCORE_LANES][4];
  logic [17:0]        satd [SCORE_LANES];

  assign luma_word = stage_parity[2] ? luma_read_data_1 : luma_read_data_0;

  for (genvar lane = 0; lane < SCORE_LANES; lane++) begin : g_lane

    logic                       lane_comp;
    logic [39:0]                buffer [4];
    logic [39:0]                orig_word;
    logic signed [SLOPE_W-1:0]  slope;
    logic [SHIFT_W-1:0]         shift;
    logic signed [OFFSET_W-1:0] offset;
    logic [SHIFT_W-1:0]         shift_s2;
    logic signed [OFFSET_W-1:0] offset_s2;
    logic signed [15:0]         product [SAMPLES];
    logic [9:0]                 luma_s3 [SAMPLES];
    logic [9:0]                 orig_s3 [SAMPLES];
    logic [9:0]                 orig_s4 [SAMPLES];
    logic [9:0]                 prediction [SAMPLES];
    logic signed [10:0]         residual [SAMPLES];
    logic [1:0]                 buffer_row;

    assign lane_comp = (lane == 1) || stage_comp[2];
    assign buffer_row = stage_resgen[2] ? 2'd0 : stage_row[2];
    assign orig_word = stage_memory[2] ? (lane_comp ? cr_read_data : cb_read_data) : buffer[buffer_row];

    for (genvar buffer_index = 0; buffer_index < 4; buffer_index++) begin : g_buffer
      logic buffer_clk;

      cclm_clock_gate u_gate (
        .clk       (clk),
        .enable    (stage_valid[2] && stage_memory[2] && buffer_row == 2'(buffer_index)),
        .scan_en   (scan_en),
        .gated_clk (buffer_clk)
      );

      logic [39:0] buffer_word;

      always_ff @(posedge buffer_clk) begin
        buffer_word <= orig_word;
      end

      assign buffer[buffer_index] = buffer_word;
    end

    // samples and model are registered ahead of the multiply, away from the ping-pong select
    always_ff @(posedge clk) begin
      for (int i = 0; i < SAMPLES; i++) begin
        luma_s3[i] <= luma_word[10*(SAMPLES*stage_half[2]+i) +: 10];
        orig_s3[i] <= orig_word[10*(SAMPLES*stage_half[2]+i) +: 10];
      end
      if (stage_resgen[2]) begin
        slope <= winner_slope[winner_parity][lane_comp];
        shift_s2 <= winner_shift[winner_parity][lane_comp];
        offset_s2 <= winner_offset[winner_parity][lane_comp];
      end else begin
        slope <= model_slope[lane_comp][stage_model[2]];
        shift_s2 <= model_shift[lane_comp][stage_model[2]];
        offset_s2 <= model_offset[lane_comp][stage_model[2]];
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < SAMPLES; i++) begin
        product[i] <= 16'(slope) * signed'({6'b000000, luma_s3[i]});
        orig_s4[i] <= orig_s3[i];
      end
      shift <= shift_s2;
      offset <= offset_s2;
    end


    // shift, then offset and clip, in separate stages
    logic signed [15:0]         shifted [SAMPLES];
    logic signed [OFFSET_W-1:0] offset_s5;
    logic [9:0]                 orig_s5 [SAMPLES];
    logic [9:0]                 orig_s6 [SAMPLES];

    always_ff @(posedge clk) begin
      for (int i = 0; i < SAMPLES; i++) begin
        shifted[i] <= product[i] >>> shift;
        orig_s5[i] <= orig_s4[i];
      end
      offset_s5 <= offset;
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < SAMPLES; i++) begin
        logic signed [16:0] sum;
        sum = 17'(shifted[i]) + 17'(offset_s5);
        prediction[i] <= (sum < 0) ? 10'd0 : (sum > 17'sd1023) ? 10'd1023 : sum[9:0];
        orig_s6[i] <= orig_s5[i];
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < SAMPLES; i++) begin
        residual[i] <= signed'({1'b0, orig_s6[i]}) - signed'({1'b0, prediction[i]});
      end
    end

    // a full row of four residuals, gathered over two halves at width 2
    logic signed [10:0] row_samples [4];

    if (HALVES == 2) begin : g_gather
      logic signed [10:0] first_half [2];

      always_ff @(posedge clk) begin
        if (!stage_half[7]) begin
          first_half[0] <= residual[0];
          first_half[1] <= residual[1];
        end
      end

      assign row_samples[0] = first_half[0];
      assign row_samples[1] = first_half[1];
      assign row_samples[2] = residual[0];
      assign row_samples[3] = residual[1];
    end else begin : g_direct
      for (genvar i = 0; i < 4; i++) begin : g_sample
        assign row_samples[i] = residual[i];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_residual
      assign residual_row[lane][i] = 13'(row_samples[i]);
    end

    // row transform as two butterfly levels
    logic signed [12:0] row_transform [4];
    logic signed [12:0] pair_plus [2];
    logic signed [12:0] pair_minus [2];

    assign pair_plus[0] = residual_row[lane][0] + residual_row[lane][1];
    assign pair_minus[0] = residual_row[lane][0] - residual_row[lane][1];
    assign pair_plus[1] = residual_row[lane][2] + residual_row[lane][3];
    assign pair_minus[1] = residual_row[lane][2] - residual_row[lane][3];

    always_ff @(posedge clk) begin
      row_transform[0] <= pair_plus[0] + pair_plus[1];
      row_transform[1] <= pair_minus[0] + pair_minus[1];
      row_transform[2] <= pair_plus[0] - pair_plus[1];
      row_transform[3] <= pair_minus[0] - pair_minus[1];
    end

    // column transform accumulated over the four rows of a sub-block; the finished sums are read
    // by the next stage in the cycle that starts the following sub-block
    logic signed [14:0] column_sum [4][4];
    logic signed [14:0] coefficient [16];
    logic               column_clk;

    cclm_clock_gate u_column_gate (
      .clk       (clk),
      .enable    (stage_valid[8] && !stage_resgen[8] && (HALVES == 1 || stage_half[8])),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      for (int v = 0; v < 4; v++) begin
        for (int u = 0; u < 4; u++) begin
          logic               negate;
          logic signed [14:0] base;
          negate = ((v == 1 || v == 3) && stage_row[8][0]) ^ ((v == 2 || v == 3) && stage_row[8][1]);
          base = (stage_row[8] == 2'd0) ? 15'sd0 : column_sum[v][u];
          column_sum[v][u] <= base + (15'(row_transform[u]) ^ {15{negate}}) + 15'(negate);
        end
      end
    end

    for (genvar v = 0; v < 4; v++) begin : g_column
      for (genvar u = 0; u < 4; u++) begin : g_row
        assign coefficient[4*v+u] = column_sum[v][u];
      end
    end

    // sum of magnitudes as the sum of one's complements plus the count of negative terms
    logic [15:0] pair_sum [8];
    logic [7:0]  odd_sign;

    always_ff @(posedge clk) begin
      for (int j = 0; j < 8; j++) begin
        logic [14:0] low;
        logic [14:0] high;
        low = coefficient[2*j] ^ {15{coefficient[2*j][14]}};
        high = coefficient[2*j+1] ^ {15{coefficient[2*j+1][14]}};
        pair_sum[j] <= 16'(low) + 16'(high) + 16'(coefficient[2*j][14]);
        odd_sign[j] <= coefficient[2*j+1][14];
      end
    end

    logic [17:0] quarter_sum [2];
    logic [3:0]  sign_count;

    always_ff @(posedge clk) begin
      quarter_sum[0] <= 18'(pair_sum[0]) + 18'(pair_sum[1]) + 18'(pair_sum[2]) + 18'(pair_sum[3]);
      quarter_sum[1] <= 18'(pair_sum[4]) + 18'(pair_sum[5]) + 18'(pair_sum[6]) + 18'(pair_sum[7]);
      sign_count <= 4'(odd_sign[0]) + 4'(odd_sign[1]) + 4'(odd_sign[2]) + 4'(odd_sign[3])
                  + 4'(odd_sign[4]) + 4'(odd_sign[5]) + 4'(odd_sign[6]) + 4'(odd_sign[7]);
    end

      always_ff @(posedge clk) begin
      satd[lane] <= 18'((19'(quarter_sum[0]) + 19'(quarter_sum[1]) + 19'(sign_count) + 19'd1) >> 1);
    end

  end

  // model costs
  logic [COST_W-1:0] cost [3];
  logic [COST_W-1:0] lane_total;

  assign lane_total = (SCORE_LANES == 2) ? COST_W'(satd[0]) + COST_W'(satd[SCORE_LANES-1]) : COST_W'(satd[0]);

  always_ff @(posedge clk) begin
    if (start) begin
      cost[0] <= '0;
      cost[1] <= '0;
      cost[2] <= '0;
    end else begin
      for (int mode = 0; mode < 3; mode++) begin
        if (stage_valid[12] && stage_model[12] == 2'(mode)) begin
          cost[mode] <= cost[mode] + lane_total;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_final <= 1'b0;
    end else begin
      cost_final <= stage_valid[12] && stage_last[12];
    end
  end

  // decision, ties to the lower mode
  logic [COST_W-1:0] effective [3];

  always_comb begin
    for (int mode = 0; mode < 3; mode++) begin
      effective[mode] = model_poisoned[mode] ? {COST_W{1'b1}} : cost[mode];
    end
    if (effective[0] <= effective[1] && effective[0] <= effective[2]) begin
      winner = 2'd0;
    end else if (effective[1] <= effective[2]) begin
      winner = 2'd1;
    end else begin
      winner = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= state == DRAIN && cost_final;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN && cost_final) begin
      decision_mode <= winner;
      decision_cost <= effective[winner];
      decision_error <= model_poisoned[0] | model_poisoned[1] | model_poisoned[2];
    end
  end

  assign resgen_start = state == DECIDE;

  // residuals for the transform
  logic [43:0] fifo_data [FIFO_DEPTH];
  logic [3:0]  fifo_read;
  logic [3:0]  fifo_write;
  logic        fifo_push;
  logic        fifo_pop;
  logic [43:0] push_data;
  logic        beat_issue;

  // at width 2 the first half of a beat waits in the gather register of lane 0
  assign beat_issue = issue && state == RESGEN && step_done_half;
  assign fifo_push = stage_valid[7] && stage_resgen[7] && (HALVES == 1 || stage_half[7]);
  assign fifo_pop = res_valid && res_ready;
  // beats in the pipeline and in the FIFO together, so that every issued beat has a place
  assign fifo_space = occupancy < 4'(FIFO_DEPTH);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      push_data[11*i +: 11] = residual_row[0][i][10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 4'(beat_issue) - 4'(fifo_pop);
      if (fifo_push) begin
        fifo_write <= (fifo_write == 4'(FIFO_DEPTH - 1)) ? 4'd0 : fifo_write + 4'd1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == 4'(FIFO_DEPTH - 1)) ? 4'd0 : fifo_read + 4'd1;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic       entry_clk;
    logic [43:0] entry_data;

    cclm_clock_gate u_gate (
      .clk       (clk),
      .enable    (fifo_push && fifo_write == 4'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign fifo_data[entry] = entry_data;
  end

  assign res_valid = fifo_count != 4'd0;
  assign res_data = fifo_data[fifo_read];

endmodule
