module cclm_lane_ports
  import cclm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [LUMA_W-1:0]      luma_in_data,
  input  logic                   luma_in_first,
  input  logic                   luma_in_last,
  input  logic                   luma_in_valid,
  input  logic [INFO_W-1:0]      luma_in_info,
  output logic                   luma_in_credit,

  input  logic [CHROMA_W-1:0]    chroma_in_data,
  input  logic                   chroma_in_first,
  input  logic                   chroma_in_last,
  input  logic                   chroma_in_valid,
  output logic                   chroma_in_credit,

  output logic [COEFF_W-1:0]     coeff_out_data,
  output logic                   coeff_out_first,
  output logic                   coeff_out_last,
  output logic                   coeff_out_valid,
  input  logic                   coeff_out_credit,

  output logic [RECON_W-1:0]     recon_out_data,
  output logic                   recon_out_first,
  output logic                   recon_out_last,
  output logic                   recon_out_valid,
  input  logic                   recon_out_credit,

  output logic [RESULT_W-1:0]    result_out_data,
  output logic                   result_out_first,
  output logic                   result_out_valid,
  input  logic                   result_out_credit,

  output logic                   above_req_valid,
  output logic                   above_req_write,
  output logic [LINE_ADDR_W-1:0] above_req_addr,
  output logic [LINE_DATA_W-1:0] above_req_data,
  input  logic                   above_req_credit,
  input  logic                   above_rsp_valid,
  input  logic [LINE_DATA_W-1:0] above_rsp_data,
  input  logic                   above_rsp_poison,

  output logic                   luma_valid,
  output logic [LUMA_W-1:0]      luma_data,
  input  logic                   luma_pop,
  output logic                   block_valid,
  output logic [INFO_W-1:0]      block_info,
  output logic                   block_first,
  input  logic                   block_taken,

  output logic                   chroma_valid,
  output logic [CHROMA_W-1:0]    chroma_data,
  input  logic                   chroma_pop,

  input  logic                   coeff_block_start,
  input  logic                   coeff_block_first,
  input  logic                   coeff_valid,
  input  logic [63:0]            coeff_data,
  input  logic                   coeff_last,
  output logic                   coeff_ready,

  input  logic                   recon_valid,
  input  logic [RECON_W-1:0]     recon_data,
  input  logic                   recon_first,
  input  logic                   recon_last,
  output logic [3:0]             recon_credits,

  input  logic                   result_valid,
  input  logic [RESULT_W-1:0]    result_data,
  input  logic                   result_first,
  output logic                   result_ready,

  input  logic                   above_valid,
  input  logic                   above_write,
  input  logic [LINE_ADDR_W-1:0] above_addr,
  input  logic [LINE_DATA_W-1:0] above_data,
  output logic                   above_ready,
  output logic                   above_idle,
  output logic                   response_valid,
  output logic [LINE_DATA_W-1:0] response_data,
  output logic                   response_poison
);

  // inbound port registers
  logic [LUMA_W-1:0]      luma_data_q;
  logic                   luma_first_q;
  logic                   luma_last_q;
  logic                   luma_valid_q;
  logic [INFO_W-1:0]      luma_info_q;
  logic [CHROMA_W-1:0]    chroma_data_q;
  logic                   chroma_valid_q;
  logic                   chroma_first_q;
  logic                   chroma_last_q;
  logic                   coeff_credit_q;
  logic                   recon_credit_q;
  logic                   result_credit_q;
  logic                   above_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_valid_q <= 1'b0;
      chroma_valid_q <= 1'b0;
      coeff_credit_q <= 1'b0;
      recon_credit_q <= 1'b0;
      result_credit_q <= 1'b0;
      above_credit_q <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      luma_valid_q <= luma_in_valid;
      chroma_valid_q <= chroma_in_valid;
      coeff_credit_q <= coeff_out_credit;
      recon_credit_q <= recon_out_credit;
      result_credit_q <= result_out_credit;
      above_credit_q <= above_req_credit;
      response_valid <= above_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    luma_data_q <= luma_in_data;
    luma_first_q <= luma_in_first;
    luma_last_q <= luma_in_last;
    luma_info_q <= luma_in_info;
    chroma_data_q <= chroma_in_data;
    chroma_first_q <= chroma_in_first;
    chroma_last_q <= chroma_in_last;
    response_data <= above_rsp_data;
    response_poison <= above_rsp_poison;
  end

  // descriptor of the block whose first beat is buffered
  logic expect_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      block_valid <= 1'b0;
    end else begin
      if (luma_valid_q) begin
        expect_first <= luma_last_q;
      end
      if (luma_valid_q && expect_first) begin
        block_valid <= 1'b1;
      end else if (block_taken) begin
        block_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (luma_valid_q && expect_first) begin
      block_info <= luma_info_q;
      block_first <= luma_first_q;
    end
  end

  // the chroma blocks are counted, so first and last only serve as a check on the spine's framing
  logic [5:0] chroma_port_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chroma_port_beat <= 6'd0;
    end else if (chroma_valid_q) begin
      chroma_port_beat <= chroma_port_beat + 6'd1;
    end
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

  chroma_framing: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !chroma_valid_q || ((chroma_last_q == (chroma_port_beat == 6'd63)) && (!chroma_first_q || chroma_port_beat == 6'd0)));

  // input buffers, one entry for each credit
  logic [LUMA_W-1:0]   luma_buffer [LUMA_CREDITS];
  logic [2:0]          luma_head;
  logic [2:0]          luma_tail;
  logic [3:0]          luma_count;
  logic [CHROMA_W-1:0] chroma_buffer [CHROMA_CREDITS];
  logic [2:0]          chroma_head;
  logic [2:0]          chroma_tail;
  logic [3:0]          chroma_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_head <= '0;
      luma_tail <= '0;
      luma_count <= '0;
      chroma_head <= '0;
      chroma_tail <= '0;
      chroma_count <= '0;
      luma_in_credit <= 1'b0;
      chroma_in_credit <= 1'b0;
    end else begin
      luma_tail <= luma_tail + 3'(luma_valid_q);
      luma_head <= luma_head + 3'(luma_pop);
      luma_count <= luma_count + 4'(luma_valid_q) - 4'(luma_pop);
      chroma_tail <= chroma_tail + 3'(chroma_valid_q);
      chroma_head <= chroma_head + 3'(chroma_pop);
      chroma_count <= chroma_count + 4'(chroma_valid_q) - 4'(chroma_pop);
      luma_in_credit <= luma_pop;
      chroma_in_credit <= chroma_pop;
    end
  end

  // each entry has its own clock gate, which replaces a load multiplexer on every bit
  for (genvar entry = 0; entry < LUMA_CREDITS; entry++) begin : g_luma_entry
    logic entry_clk;

    cclm_clock_gate u_gate (
      .clk       (clk),
      .enable    (luma_valid_q && luma_tail == 3'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [LUMA_W-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= luma_data_q;
    end

    assign luma_buffer[entry] = entry_data;
  end

  for (genvar entry = 0; entry < CHROMA_CREDITS; entry++) begin : g_chroma_entry
    logic entry_clk;

    cclm_clock_gate u_gate (
      .clk       (clk),
      .enable    (chroma_valid_q && chroma_tail == 3'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [CHROMA_W-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= chroma_data_q;
    end

    assign chroma_buffer[entry] = entry_data;
  end

  assign luma_valid = luma_count != 4'd0;
  assign luma_data = luma_buffer[luma_head];
  assign chroma_valid = chroma_count != 4'd0;
  assign chroma_data = chroma_buffer[chroma_head];

  // outbound credits
  logic [3:0] coeff_credits;
  logic [3:0] result_credits;
  logic [2:0] above_credits;
  logic       coeff_send;
  logic       above_send;
  logic       result_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coeff_credits <= 4'(OUT_CREDITS);
      recon_credits <= 4'(OUT_CREDITS);
      result_credits <= 4'(OUT_CREDITS);
      above_credits <= 3'(ABOVE_CREDITS);
    end else begin
      coeff_credits <= coeff_credits - 4'(coeff_send) + 4'(coeff_credit_q);
      recon_credits <= recon_credits - 4'(recon_valid) + 4'(recon_credit_q);
      result_credits <= result_credits - 4'(result_send) + 4'(result_credit_q);
      above_credits <= above_credits - 3'(above_send) + 3'(above_credit_q);
    end
  end

  // coefficient beats are paired into one output beat
  logic        coeff_half;
  logic [63:0] coeff_low;
  logic [5:0]  coeff_beat;
  logic [1:0]  first_queue;
  logic [1:0]  first_count;

  assign coeff_ready = !coeff_half || coeff_credits != 4'd0;
  assign coeff_send = coeff_valid && coeff_half && coeff_credits != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coeff_half <= 1'b0;
      coeff_beat <= 6'd0;
      first_count <= 2'd0;
    end else begin
      if (coeff_valid && coeff_ready) begin
        coeff_half <= !coeff_half;
      end
      if (coeff_send) begin
        coeff_beat <= coeff_last ? 6'd0 : coeff_beat + 6'd1;
      end
      first_count <= first_count + 2'(coeff_block_start) - 2'(coeff_send && coeff_last);
    end
  end

  // first flags of the blocks handed to the transform, oldest in bit 0
  always_ff @(posedge clk) begin
    if (coeff_send && coeff_last) begin
      first_queue[0] <= (coeff_block_start && first_count == 2'd1) ? coeff_block_first : first_queue[1];
    end else if (coeff_block_start) begin
      first_queue[first_count[0]] <= coeff_block_first;
    end
    if (coeff_send && coeff_last && coeff_block_start && first_count == 2'd2) begin
      first_queue[1] <= coeff_block_first;
    end
  end

  logic coeff_low_clk;

  cclm_clock_gate u_coeff_gate (
    .clk       (clk),
    .enable    (coeff_valid && !coeff_half),
    .scan_en   (scan_en),
    .gated_clk (coeff_low_clk)
  );

  always_ff @(posedge coeff_low_clk) begin
    coeff_low <= coeff_data;
  end

  // outbound port registers, data qualified by valid
  assign result_ready = result_credits != 4'd0;
  assign result_send = result_valid && result_ready;
  assign above_ready = above_credits != 3'd0;
  assign above_send = above_valid && above_ready;
  assign above_idle = above_credits == 3'(ABOVE_CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coeff_out_valid <= 1'b0;
      recon_out_valid <= 1'b0;
      result_out_valid <= 1'b0;
      above_req_valid <= 1'b0;
      coeff_out_first <= 1'b0;
      coeff_out_last <= 1'b0;
      recon_out_first <= 1'b0;
      recon_out_last <= 1'b0;
      result_out_first <= 1'b0;
    end else begin
      coeff_out_valid <= coeff_send;
      recon_out_valid <= recon_valid;
      result_out_valid <= result_send;
      above_req_valid <= above_send;

      // framing flags stay low without a beat, so none is unknown after a reset
      coeff_out_first <= coeff_send && first_queue[0] && coeff_beat == 6'd0;
      coeff_out_last <= coeff_send && coeff_last;
      recon_out_first <= recon_valid && recon_first;
      recon_out_last <= recon_valid && recon_last;
      result_out_first <= result_send && result_first;
    end
  end

  always_ff @(posedge clk) begin
    coeff_out_data <= {coeff_data, coeff_low};
    recon_out_data <= recon_data;
    result_out_data <= result_data;
    above_req_write <= above_write;
    above_req_addr <= above_addr;
    above_req_data <= above_data;
  end

endmodule
