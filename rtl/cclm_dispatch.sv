module cclm_dispatch
  import cclm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                early_rst_n,
  input  logic                scan_en,
  input  logic                axi_rst_n,

  input  logic                start_toggle,
  input  logic                clear_toggle,
  input  logic [6:0]          width,
  input  logic [7:0]          height,
  input  logic [5:0]          qp,
  output logic                core_ready,
  output logic                core_in_reset,
  output logic                clear,
  output logic                busy,
  output logic [1:0]          pictures_held,
  output logic                start_overflow,
  output logic [31:0]         blocks,
  output logic [31:0]         pictures,
  output logic [31:0]         framing_errors,

  input  logic [LUMA_W-1:0]   luma_data,
  input  logic                luma_first,
  input  logic                luma_last,
  input  logic                luma_valid,
  output logic                luma_ready,

  input  logic [CHROMA_W-1:0] chroma_data,
  input  logic                chroma_first,
  input  logic                chroma_last,
  input  logic                chroma_valid,
  output logic                chroma_ready,

  output logic [LANES-1:0]    lane_luma_valid,
  output logic [LUMA_W-1:0]   lane_luma_data,
  output logic                lane_luma_first,
  output logic                lane_luma_last,
  output logic [INFO_W-1:0]   lane_luma_info,
  input  logic [LANES-1:0]    lane_luma_credit,
  output logic [LANES-1:0]    lane_chroma_valid,
  output logic [CHROMA_W-1:0] lane_chroma_data,
  output logic                lane_chroma_first,
  output logic                lane_chroma_last,
  input  logic [LANES-1:0]    lane_chroma_credit,

  output logic                order_valid,
  output logic [1:0]          order_lane,
  output logic                order_picture_last,
  input  logic [2:0]          block_done,
  input  logic                result_sent,
  input  logic                picture_sent,

  output logic [LANES-1:0]    luma_depart,
  output logic [LANES-1:0]    chroma_depart
);

  // command detection
  logic start_seen;
  logic clear_seen;
  logic [1:0] hold_count;
  logic command_hold;
  logic start_command;

  // The copies follow the live toggles in every cycle, and detection is off
  // during either reset and two cycles after, so no reset issues a command.
  assign command_hold = !rst_n || !axi_rst_n || hold_count != 2'd0;
  assign start_command = !command_hold && start_toggle != start_seen;
  assign clear = !command_hold && clear_toggle != clear_seen;

  // The hold is left out of the AXI side's ready, so its readies can rise right
  // after an AXI reset. A CONTROL write is taken an aclk edge after its ready rises
  // and applied on the next, so it lands after the hold cycles that follow rst_n.
  assign core_ready = early_rst_n && rst_n;

  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n;
    start_seen <= start_toggle;
    clear_seen <= clear_toggle;
    if (!rst_n || !axi_rst_n) begin
      hold_count <= 2'd2;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  // picture queue: settings waiting for their first row, then pictures in the schedule
  localparam int SETTINGS_W = 5 + 6 + 2 + 2 + 6;

  logic [SETTINGS_W-1:0] waiting_head;
  logic waiting_empty;
  logic waiting_full;
  logic waiting_pop;
  logic start_accept;
  logic [1:0] waiting_count;
  logic [1:0] scheduled_count;
  logic picture_freed;
  logic settings_legal;
  logic [4:0] start_columns;
  logic [5:0] start_rows;

  assign settings_legal = width >= 7'd1 && width <= 7'd120 && height >= 8'd1 && height <= 8'd128;
  assign start_columns = 5'((width + 7'd3) >> 2);
  assign start_rows = 6'((height + 8'd3) >> 2);
  assign pictures_held = waiting_count + scheduled_count;
  assign start_accept = start_command && settings_legal && pictures_held != 2'd2;

  cclm_fifo #(
    .WIDTH (SETTINGS_W),
    .DEPTH (2)
  ) u_waiting (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (start_accept),
    .push_data ({start_columns, start_rows, 2'(width - 7'd1), 2'(height - 8'd1), qp}),
    .pop       (waiting_pop),
    .head      (waiting_head),
    .empty     (waiting_empty),
    .full      (waiting_full)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_count <= '0;
      scheduled_count <= '0;
      start_overflow <= 1'b0;
    end else begin
      waiting_count <= waiting_count + 2'(start_accept) - 2'(waiting_pop);
      scheduled_count <= scheduled_count + 2'(waiting_pop) - 2'(picture_freed);
      if (start_command && !start_accept) begin
        start_overflow <= 1'b1;
      end else if (clear) begin
        start_overflow <= 1'b0;
      end
    end
  end

  // z-scan helpers
  function automatic logic [3:0] z_index(logic [1:0] bx, logic [1:0] by);
    return {by[1], bx[1], by[0], bx[0]};
  endfunction

  function automatic logic top_right_earlier(logic [3:0] k);
    logic [1:0] bx;
    logic [1:0] by;
    bx = {k[2], k[0]};
    by = {k[3], k[1]};
    return z_index(bx + 2'd1, by - 2'd1) < k;
  endfunction

  function automatic logic bottom_left_earlier(logic [3:0] k);
    logic [1:0] bx;
    logic [1:0] by;
    bx = {k[2], k[0]};
    by = {k[3], k[1]};
    return z_index(bx - 2'd1, by + 2'd1) < k;
  endfunction

  // row slots, one for each lane
  logic [LANES-1:0] slot_active;
  logic [4:0] slot_column [LANES];
  logic [4:0] slot_columns [LANES];
  logic [1:0] slot_last_bx [LANES];
  logic [1:0] slot_last_by [LANES];
  logic [LANES-1:0] slot_tentative;
  logic [LANES-1:0] slot_row_zero;
  logic [LANES-1:0] slot_row_last;
  logic [5:0] slot_qp [LANES];
  logic [1:0] slot_picture [LANES];
  logic [3:0] slot_last_k [LANES];
  logic [1:0] slot_rank [LANES];
  logic [2:0] active_count;

  // current picture and next row
  logic [1:0] picture_id;
  logic [4:0] picture_columns;
  logic [5:0] picture_rows;
  logic [1:0] picture_last_bx;
  logic [1:0] picture_last_by;
  logic [5:0] picture_qp;
  logic [5:0] next_row;
  logic next_new_picture;
  logic next_deferred;
  logic [4:0] next_wait;

  // step state
  typedef enum logic [1:0] {
    ADVANCE,
    CREATE,
    RANK,
    SCAN
  } step_state_t;

  step_state_t state;
  logic [3:0] k;
  logic [1:0] position;
  logic [7:0] generated_count;
  logic [7:0] step_end_1;
  logic [7:0] step_end_2;
  logic [7:0] results_left;
  logic [5:0] order_outstanding [3];
  logic [5:0] results_pending;

  // input state used by the join decision
  logic luma_between_blocks;
  logic luma_desc_empty;
  logic luma_shows_next;
  logic chroma_between_blocks;
  logic chroma_desc_empty;
  logic chroma_shows_next;
  logic next_first;

  // row creation
  logic create;
  logic create_new_picture;
  logic create_tentative;
  logic confirm;
  logic defer;
  logic others_remain;
  logic tentative_here;
  logic join_blocked;
  logic any_active;
  logic [1:0] create_lane;
  logic [5:0] create_row;
  logic [4:0] create_columns;
  logic [5:0] create_rows;
  logic [1:0] create_last_bx;
  logic [1:0] create_last_by;
  logic [5:0] create_qp;
  logic [1:0] create_picture;
  logic create_row_last;
  logic [1:0] follow_lane;
  logic [4:0] follow_busy;

  always_comb begin
    any_active = slot_active != '0;
    join_blocked = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_active[lane] && slot_picture[lane] == picture_id - 2'd1) begin
        join_blocked = 1'b1;
      end
      if (slot_active[lane] && next_deferred && slot_picture[lane] == picture_id) begin
        join_blocked = 1'b1;
      end
    end

    // Row 0 of a picture that would join the running one is entered as a
    // tentative row, and the first beat of the next block decides.
    create_tentative = 1'b0;
    create = confirm;
    if (state == CREATE && next_wait == 5'd0) begin
      if (!next_new_picture) begin
        create = 1'b1;
      end else if (!join_blocked && any_active) begin
        create_tentative = 1'b1;
      end else if (!join_blocked) begin
        create = !waiting_empty;
      end
    end
    create_new_picture = next_new_picture;
    waiting_pop = create && next_new_picture;

    if (next_new_picture) begin
      create_columns = waiting_head[20:16];
      create_rows = waiting_head[15:10];
      create_last_bx = waiting_head[9:8];
      create_last_by = waiting_head[7:6];
      create_qp = waiting_head[5:0];
      create_picture = picture_id + 2'd1;
      create_row = '0;
    end else begin
      create_columns = picture_columns;
      create_rows = picture_rows;
      create_last_bx = picture_last_bx;
      create_last_by = picture_last_by;
      create_qp = picture_qp;
      create_picture = picture_id;
      create_row = next_row;
    end
    create_lane = create_row[1:0];
    create_row_last = create_row == create_rows - 6'd1;

    // the following row waits two steps and for its lane to finish
    follow_lane = create_row_last ? 2'd0 : 2'(create_row + 6'd1);
    if (follow_lane == create_lane) begin
      follow_busy = create_columns;
    end else if (slot_active[follow_lane]) begin
      follow_busy = slot_columns[follow_lane] - slot_column[follow_lane];
    end else begin
      follow_busy = '0;
    end
  end

  // ranks: the oldest active row has the largest column
  logic [1:0] rank_next [LANES];
  logic [2:0] active_next;

  always_comb begin
    active_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      active_next = active_next + 3'(slot_active[lane]);
      rank_next[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && slot_active[other] && slot_column[other] > slot_column[lane]) begin
          rank_next[lane] = rank_next[lane] + 2'd1;
        end
      end
    end
  end

  // block of the current scan position
  logic [LANES-1:0] selected;
  logic slot_found;
  logic [1:0] lane_sel;
  logic [1:0] bx;
  logic [1:0] by;
  logic last_column;
  logic block_inside;
  logic avail_left;
  logic avail_top;
  logic avail_top_right;
  logic avail_bottom_left;
  logic top_from_line;
  logic write_line;
  logic block_first;
  logic block_last;
  logic schedule_end;
  logic [INFO_W-1:0] info;
  logic [7:0] threshold;
  logic room;
  logic emit;
  logic scan_step;

  always_comb begin
    selected = '0;
    lane_sel = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_active[lane] && slot_rank[lane] == position) begin
        selected[lane] = 1'b1;
        lane_sel = 2'(lane);
      end
    end
    slot_found = selected != '0;
    bx = {k[2], k[0]};
    by = {k[3], k[1]};
    last_column = slot_column[lane_sel] == slot_columns[lane_sel] - 5'd1;
    block_inside = slot_found && !slot_tentative[lane_sel] && (!last_column || bx <= slot_last_bx[lane_sel])
          && (!slot_row_last[lane_sel] || by <= slot_last_by[lane_sel]);
    avail_left = slot_column[lane_sel] != 5'd0 || bx != 2'd0;
    avail_top = !slot_row_zero[lane_sel] || by != 2'd0;
    if (by == 2'd0) begin
      if (slot_row_zero[lane_sel]) begin
        avail_top_right = 1'b0;
      end else if (bx == 2'd3) begin
        avail_top_right = !last_column;
      end else begin
        avail_top_right = !last_column || bx + 2'd1 <= slot_last_bx[lane_sel];
      end
    end else begin
      avail_top_right = bx != 2'd3 && (!last_column || bx + 2'd1 <= slot_last_bx[lane_sel]) && top_right_earlier(k);
    end
    if (by == 2'd3) begin
      avail_bottom_left = 1'b0;
    end else if (bx == 2'd0) begin
      avail_bottom_left = slot_column[lane_sel] != 5'd0
                       && (!slot_row_last[lane_sel] || by + 2'd1 <= slot_last_by[lane_sel]);
    end else begin
      avail_bottom_left = (!slot_row_last[lane_sel] || by + 2'd1 <= slot_last_by[lane_sel]) && bottom_left_earlier(k);
    end
    top_from_line = by == 2'd0 && !slot_row_zero[lane_sel];
    write_line = by == 2'd3 && !slot_row_last[lane_sel];
    block_first = slot_row_zero[lane_sel] && slot_column[lane_sel] == 5'd0 && k == 4'd0;
    block_last = slot_row_last[lane_sel] && last_column && k == slot_last_k[lane_sel];

    // blocks of other rows still to come after this position
    others_remain = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_active[lane] && !selected[lane] && !slot_tentative[lane]) begin
        if (slot_column[lane] != slot_columns[lane] - 5'd1
            || slot_last_k[lane] > k
            || (slot_last_k[lane] == k && slot_rank[lane] > position)) begin
          others_remain = 1'b1;
        end
      end
    end

    // rows of the newest picture still to be created count as blocks to come
    schedule_end = block_last && !others_remain && next_new_picture;

    // A tentative row joins on a beat with first and is deferred otherwise. Whichever input shows the
    // next block's first beat decides, so that neither source can hold the other up, and luma decides
    // when both show it in the same cycle.
    tentative_here = state == SCAN && slot_found && slot_tentative[lane_sel];
    luma_shows_next = luma_desc_empty && luma_between_blocks && luma_valid;
    chroma_shows_next = chroma_desc_empty && chroma_between_blocks && chroma_valid;
    next_first = luma_shows_next ? luma_first : chroma_first;
    confirm = 1'b0;
    defer = 1'b0;
    if (tentative_here) begin
      if (!others_remain) begin
        confirm = !waiting_empty;
      end else if (luma_shows_next || chroma_shows_next) begin
        confirm = next_first && !waiting_empty;
        defer = !next_first;
      end
    end

    info = {slot_qp[lane_sel], lane_sel, slot_picture[lane_sel][0], write_line, top_from_line,
            avail_bottom_left, avail_top_right, avail_top, avail_left, slot_column[lane_sel], k};

    // z-index 5 reads the above-right CTU, written one step later than the one above
    threshold = k == 4'd5 ? step_end_1 : step_end_2;
  end

  // descriptor queues
  localparam int LUMA_DESC_W = INFO_W + 2 + 4 + 8;
  localparam int CHROMA_DESC_W = 2 + 2;

  logic [LUMA_DESC_W-1:0] luma_desc;
  logic luma_desc_full;
  logic luma_desc_pop;
  logic [CHROMA_DESC_W-1:0] chroma_desc;
  logic chroma_desc_full;
  logic chroma_desc_pop;

  always_comb begin
    room = !luma_desc_full && !chroma_desc_full;
    for (int stream = 0; stream < 3; stream++) begin
      if (order_outstanding[stream] == 6'(ORDER_DEPTH)) begin
        room = 1'b0;
      end
    end
    emit = state == SCAN && block_inside && room;
    scan_step = state == SCAN && (tentative_here ? defer : !block_inside || room);
  end

  cclm_fifo #(
    .WIDTH (LUMA_DESC_W),
    .DEPTH (4),
    .GATED (1'b1)
  ) u_luma_desc (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (emit),
    .push_data ({info, lane_sel, block_first, block_last, schedule_end, top_from_line, threshold}),
    .pop       (luma_desc_pop),
    .head      (luma_desc),
    .empty     (luma_desc_empty),
    .full      (luma_desc_full)
  );

  cclm_fifo #(
    .WIDTH (CHROMA_DESC_W),
    .DEPTH (16)
  ) u_chroma_desc (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (emit),
    .push_data ({lane_sel, block_first, schedule_end}),
    .pop       (chroma_desc_pop),
    .head      (chroma_desc),
    .empty     (chroma_desc_empty),
    .full      (chroma_desc_full)
  );

  // schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ADVANCE;
      k <= '0;
      position <= '0;
      slot_active <= '0;
      slot_tentative <= '0;
      active_count <= '0;
      picture_id <= 2'd3;
      next_row <= '0;
      next_new_picture <= 1'b1;
      next_deferred <= 1'b0;
      next_wait <= '0;
      generated_count <= '0;
      step_end_1 <= '0;
      step_end_2 <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot_rank[lane] <= rank_next[lane];
      end
      active_count <= active_next;

      // row creation, in CREATE or when a tentative row is confirmed
      if (create) begin
        slot_active[create_lane] <= 1'b1;
        slot_tentative[create_lane] <= 1'b0;
        slot_column[create_lane] <= '0;
        slot_columns[create_lane] <= create_columns;
        slot_last_bx[create_lane] <= create_last_bx;
        slot_last_by[create_lane] <= create_row_last ? create_last_by : 2'd3;
        slot_row_zero[create_lane] <= create_row == 6'd0;
        slot_row_last[create_lane] <= create_row_last;
        slot_qp[create_lane] <= create_qp;
        slot_picture[create_lane] <= create_picture;
        slot_last_k[create_lane] <= z_index(create_last_bx, create_row_last ? create_last_by : 2'd3);
        if (create_new_picture) begin
          picture_id <= create_picture;
          picture_columns <= create_columns;
          picture_rows <= create_rows;
          picture_last_bx <= create_last_bx;
          picture_last_by <= create_last_by;
          picture_qp <= create_qp;
          next_deferred <= 1'b0;
        end
        next_row <= create_row_last ? 6'd0 : create_row + 6'd1;
        next_new_picture <= create_row_last;
        next_wait <= follow_busy > 5'd2 ? follow_busy : 5'd2;
      end
      if (create_tentative) begin
        slot_active[0] <= 1'b1;
        slot_tentative[0] <= 1'b1;
        slot_column[0] <= '0;
        slot_picture[0] <= picture_id + 2'd1;
      end
      if (defer) begin
        slot_active[lane_sel] <= 1'b0;
        slot_tentative[lane_sel] <= 1'b0;
        next_deferred <= 1'b1;
      end

      case (state)
        ADVANCE: begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (slot_active[lane]) begin
              if (slot_column[lane] == slot_columns[lane] - 5'd1) begin
                slot_active[lane] <= 1'b0;
              end else begin
                slot_column[lane] <= slot_column[lane] + 5'd1;
              end
            end
          end
          if (next_wait != 5'd0) begin
            next_wait <= next_wait - 5'd1;
          end
          step_end_2 <= step_end_1;
          step_end_1 <= generated_count;
          state <= CREATE;
        end

        CREATE: begin
          if (create || create_tentative || next_wait != 5'd0 || !next_new_picture || join_blocked) begin
            state <= RANK;
          end
        end

        RANK: begin
          k <= '0;
          position <= '0;
          if (active_next == 3'd0) begin
            state <= ADVANCE;
          end else begin
            state <= SCAN;
          end
        end

        SCAN: begin
          if (scan_step) begin
            // the count can drop a cycle late after a deferral, so compare by order
            if (3'(position) + 3'd1 >= active_count) begin
              position <= '0;
              k <= k + 4'd1;
              if (k == 4'd15) begin
                state <= ADVANCE;
              end
            end else begin
              position <= position + 2'd1;
            end
          end
        end

        default: begin
          state <= ADVANCE;
        end
      endcase

      if (emit) begin
        generated_count <= generated_count + 8'd1;
      end
    end
  end

  // order to the collector, and its queue room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      for (int stream = 0; stream < 3; stream++) begin
        order_outstanding[stream] <= '0;
      end
      results_left <= '0;
      results_pending <= '0;
    end else begin
      order_valid <= emit;
      for (int stream = 0; stream < 3; stream++) begin
        order_outstanding[stream] <= order_outstanding[stream] + 6'(emit) - 6'(block_done[stream]);
      end
      results_left <= results_left + 8'(block_done[2]);
      results_pending <= results_pending + 6'(emit) - 6'(result_sent);
    end
  end

  always_ff @(posedge clk) begin
    order_lane <= lane_sel;
    order_picture_last <= block_last;
  end

  assign busy = pictures_held != 2'd0 || results_pending != 6'd0;

  // luma: descriptor fields
  logic [INFO_W-1:0] luma_info;
  logic [1:0] luma_lane;
  logic luma_block_first;
  logic luma_block_last;
  logic luma_schedule_end;
  logic luma_wait_results;
  logic [7:0] luma_threshold;

  assign luma_info = luma_desc[LUMA_DESC_W-1 -: INFO_W];
  assign luma_lane = luma_desc[13:12];
  assign luma_block_first = luma_desc[11];
  assign luma_block_last = luma_desc[10];
  assign luma_schedule_end = luma_desc[9];
  assign luma_wait_results = luma_desc[8];
  assign luma_threshold = luma_desc[7:0];

  // luma: framing and credits
  logic [6:0] luma_beat;
  logic luma_fresh;
  logic [3:0] luma_credits [LANES];
  logic luma_expect_first;
  logic luma_expect_last;
  logic luma_misframed;
  logic luma_results_clear;
  logic luma_forward;
  logic luma_discard;
  logic luma_accept;

  assign luma_between_blocks = luma_beat == 7'd0 && !luma_fresh;
  assign luma_expect_first = luma_beat == 7'd0 && luma_block_first;
  assign luma_expect_last = luma_beat == 7'(LUMA_BEATS - 1);
  assign luma_misframed = luma_first != luma_expect_first || luma_last != luma_expect_last;
  assign luma_results_clear = !luma_wait_results || luma_beat != 7'd0 || $signed(results_left - luma_threshold) >= 0;

  always_comb begin
    luma_forward = 1'b0;
    luma_discard = 1'b0;
    if (luma_valid) begin
      if (luma_fresh && !luma_first) begin
        luma_discard = 1'b1;
      end else if (!luma_desc_empty && luma_results_clear && luma_credits[luma_lane] != 4'd0) begin
        luma_forward = 1'b1;
      end
    end
    luma_accept = luma_forward || luma_discard;
    luma_ready = rst_n && luma_accept;
    luma_desc_pop = luma_forward && luma_expect_last;
    picture_freed = luma_desc_pop && luma_block_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_beat <= '0;
      luma_fresh <= 1'b1;
      lane_luma_valid <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        luma_credits[lane] <= 4'(LUMA_CREDITS);
      end
    end else begin
      lane_luma_valid <= '0;
      if (luma_forward) begin
        lane_luma_valid[luma_lane] <= 1'b1;
        luma_beat <= luma_beat + 7'd1;
        luma_fresh <= luma_desc_pop && luma_schedule_end;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        luma_credits[lane] <= luma_credits[lane] + 4'(lane_luma_credit[lane])
                            - 4'(luma_forward && luma_lane == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_luma_data <= luma_data;
    lane_luma_first <= luma_expect_first;
    lane_luma_last <= luma_expect_last;
    lane_luma_info <= luma_info;
  end

  // chroma: framing and credits
  logic [1:0] chroma_lane;
  logic chroma_block_first;
  logic chroma_schedule_end;
  logic [5:0] chroma_beat;
  logic chroma_fresh;
  logic [3:0] chroma_credits [LANES];
  logic chroma_expect_first;
  logic chroma_expect_last;
  logic chroma_misframed;
  logic chroma_forward;
  logic chroma_discard;

  assign chroma_lane = chroma_desc[3:2];
  assign chroma_block_first = chroma_desc[1];
  assign chroma_schedule_end = chroma_desc[0];
  assign chroma_between_blocks = chroma_beat == 6'd0 && !chroma_fresh;
  assign chroma_expect_first = chroma_beat == 6'd0 && chroma_block_first;
  assign chroma_expect_last = chroma_beat == 6'(CHROMA_BEATS - 1);
  assign chroma_misframed = chroma_first != chroma_expect_first || chroma_last != chroma_expect_last;

  always_comb begin
    chroma_forward = 1'b0;
    chroma_discard = 1'b0;
    if (chroma_valid) begin
      if (chroma_fresh && !chroma_first) begin
        chroma_discard = 1'b1;
      end else if (!chroma_desc_empty && chroma_credits[chroma_lane] != 4'd0) begin
        chroma_forward = 1'b1;
      end
    end
    chroma_ready = rst_n && (chroma_forward || chroma_discard);
    chroma_desc_pop = chroma_forward && chroma_expect_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chroma_beat <= '0;
      chroma_fresh <= 1'b1;
      lane_chroma_valid <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        chroma_credits[lane] <= 4'(CHROMA_CREDITS);
      end
    end else begin
      lane_chroma_valid <= '0;
      if (chroma_forward) begin
        lane_chroma_valid[chroma_lane] <= 1'b1;
        chroma_beat <= chroma_beat + 6'd1;
        chroma_fresh <= chroma_desc_pop && chroma_schedule_end;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        chroma_credits[lane] <= chroma_credits[lane] + 4'(lane_chroma_credit[lane])
                              - 4'(chroma_forward && chroma_lane == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_chroma_data <= chroma_data;
    lane_chroma_first <= chroma_expect_first;
    lane_chroma_last <= chroma_expect_last;
  end

  // counters, cleared before the event of the same cycle is counted
  logic [1:0] framing_events;
  logic       result_counted;
  logic       picture_counted;
  logic       clear_counted;

  assign framing_events = 2'(luma_discard || (luma_forward && luma_misframed))
                        + 2'(chroma_discard || (chroma_forward && chroma_misframed));

  // The sent flags are the result port's own handshake, so they and the clear are registered before the 32-bit
  // counters, which follow a cycle later. The path from result_out_ready through the carry missed by 92 ps at SS
  // once the top's clock tree was built (run top-17).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_counted <= 1'b0;
      picture_counted <= 1'b0;
      clear_counted <= 1'b0;
    end else begin
      result_counted <= result_sent;
      picture_counted <= picture_sent;
      clear_counted <= clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks <= '0;
      pictures <= '0;
      framing_errors <= '0;
    end else begin
      blocks <= (clear_counted ? 32'd0 : blocks) + 32'(result_counted);
      pictures <= (clear_counted ? 32'd0 : pictures) + 32'(picture_counted);
      framing_errors <= (clear ? 32'd0 : framing_errors) + 32'(framing_events);
    end
  end

  // beats leaving the input registers, for the latency checks
  always_comb begin
    luma_depart = '0;
    luma_depart[luma_lane] = luma_forward;
    chroma_depart = '0;
    chroma_depart[chroma_lane] = chroma_forward;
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

  // credits never exceed the lane buffers
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(start_accept && waiting_full)) else $error("picture queue overflow");
      for (int lane = 0; lane < LANES; lane++) begin
        assert (luma_credits[lane] <= 4'(LUMA_CREDITS)) else $error("luma credit overflow, lane %0d", lane);
        assert (chroma_credits[lane] <= 4'(CHROMA_CREDITS)) else $error("chroma credit overflow, lane %0d", lane);
      end
    end
  end

endmodule
