module cclm_neighbor
  import cclm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 fill_start,
  input  logic [1:0]                           fill_bx,
  input  logic [1:0]                           fill_by,
  input  logic [4:0]                           fill_ctu,
  input  logic                                 fill_avail_left,
  input  logic                                 fill_avail_top,
  input  logic                                 fill_avail_top_right,
  input  logic                                 fill_avail_below_left,
  input  logic                                 fill_top_from_line,
  input  logic [1:0]                           fill_row_tag,
  input  logic [3:0]                           fill_bypass,
  output logic                                 template_ready_cb,
  output logic                                 template_ready_cr,
  output logic                                 template_complete_cb,
  output logic                                 template_complete_cr,
  output logic [TEMPLATE_SLOTS*TEMPLATE_W-1:0] template_samples,

  input  logic                                 recon_valid,
  input  logic                                 recon_cr,
  input  logic [3:0]                           recon_row,
  input  logic [1:0]                           recon_quad,
  input  logic [39:0]                          recon_samples,
  input  logic [39:0]                          recon_luma,
  input  logic                                 recon_last,
  input  logic [1:0]                           recon_bx,
  input  logic [1:0]                           recon_by,
  input  logic                                 recon_write_line,

  input  logic                                 ds_read_enable,
  input  logic [5:0]                           ds_read_address,
  input  logic                                 ds_write_request,
  input  logic [5:0]                           ds_write_address,
  input  logic [53:0]                          ds_write_data,
  input  logic [53:0]                          ds_write_mask,
  output logic                                 ds_write_grant,
  output logic [53:0]                          ds_read_data,

  input  logic                                 line_start,
  input  logic [4:0]                           line_ctu,
  input  logic [1:0]                           line_bx,
  input  logic [1:0]                           line_row_tag,
  output logic                                 line_done,

  output logic                                 above_valid,
  output logic                                 above_write,
  output logic [LINE_ADDR_W-1:0]               above_addr,
  output logic [LINE_DATA_W-1:0]               above_data,
  input  logic                                 above_ready,
  input  logic                                 above_rsp_valid,
  input  logic [LINE_DATA_W-1:0]               above_rsp_data,
  input  logic                                 above_rsp_poison
);

  logic [61:0] read_data;

  // slots: 0-5 top at 2 4 6 10 12 14, 6-7 top right at 4 12, 8-13 left, 14-15 below left
  localparam logic [15:0] TOP_SLOTS = 16'h003F;
  localparam logic [15:0] TOP_RIGHT_SLOTS = 16'h00C0;
  localparam logic [15:0] LEFT_SLOTS = 16'h3F00;
  localparam logic [15:0] BELOW_LEFT_SLOTS = 16'hC000;

  // block of the current fill
  logic [1:0]  bx;
  logic [1:0]  by;
  logic [4:0]  ctu;
  logic [1:0]  row_tag;
  logic [3:0]  bypass;
  logic        armed;
  logic        filled;
  logic [15:0] pending_cb;
  logic [15:0] pending_cr;

  // slots that any model can pick
  logic [15:0] needed;
  logic [15:0] bypass_slots;
  logic [15:0] line_slots;

  always_comb begin
    needed = '0;
    if (fill_avail_top && fill_avail_left) begin
      needed = needed | 16'h1212;
    end else if (fill_avail_top) begin
      needed = needed | 16'h002D;
    end else if (fill_avail_left) begin
      needed = needed | 16'h2D00;
    end
    if (fill_avail_left) begin
      needed = needed | (fill_avail_below_left ? 16'hD200 : 16'h2D00);
    end
    if (fill_avail_top) begin
      needed = needed | (fill_avail_top_right ? 16'h00D2 : 16'h002D);
    end
    bypass_slots = (fill_bypass[0] ? TOP_SLOTS : '0) | (fill_bypass[1] ? TOP_RIGHT_SLOTS : '0)
                 | (fill_bypass[2] ? LEFT_SLOTS : '0) | (fill_bypass[3] ? BELOW_LEFT_SLOTS : '0);
    line_slots = fill_top_from_line ? (TOP_SLOTS | TOP_RIGHT_SLOTS) : '0;
  end

  // neighbour memory reads of the fill, two entries per word
  logic [15:0] memory_slots;
  logic [3:0]  step;
  logic [15:0] step_slots;
  logic        step_enable;
  logic [5:0]  step_address;
  logic [2:0]  group;
  logic [1:0]  group_word;
  logic        fill_read;
  logic        fill_read_d1;
  logic        fill_read_d2;
  logic [3:0]  step_d1;
  logic [3:0]  step_d2;

  always_comb begin
    case (step)
      4'd0: step_slots = 16'h0009;
      4'd1: step_slots = 16'h0006;
      4'd2: step_slots = 16'h0030;
      4'd3: step_slots = 16'h0040;
      4'd4: step_slots = 16'h0080;
      4'd5: step_slots = 16'h0900;
      4'd6: step_slots = 16'h0600;
      4'd7: step_slots = 16'h3000;
      4'd8: step_slots = 16'h4000;
      4'd9: step_slots = 16'h8000;
      default: step_slots = 16'h0000;
    endcase
    case (step)
      4'd0, 4'd1, 4'd2: group = {1'b1, bx};
      4'd3, 4'd4: group = 3'd5 + 3'(bx);
      4'd5, 4'd6, 4'd7: group = {1'b0, by};
      default: group = 3'd1 + 3'(by);
    endcase
    case (step)
      4'd0, 4'd5: group_word = 2'd0;
      4'd1, 4'd3, 4'd6, 4'd8: group_word = 2'd1;
      default: group_word = 2'd2;
    endcase
  end

  assign step_enable = |(step_slots & memory_slots);
  assign step_address = NEIGHBOR_TEMPLATE_BASE + 6'(group) * 6'd3 + 6'(group_word);
  assign fill_read = step_enable & !ds_read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'd10;
    end else if (fill_start) begin
      step <= 4'd0;
    end else if (step != 4'd10 && (!step_enable || !ds_read_enable)) begin
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_read_d1 <= 1'b0;
      fill_read_d2 <= 1'b0;
    end else begin
      fill_read_d1 <= fill_read;
      fill_read_d2 <= fill_read_d1;
    end
  end

  always_ff @(posedge clk) begin
    step_d1 <= step;
    step_d2 <= step_d1;
  end

  // above-line reads, issued and answered in increasing address order
  logic [7:0]  line_to_issue;
  logic [7:0]  line_awaiting;
  logic [2:0]  issue_slot;
  logic [7:0]  issue_onehot;
  logic [7:0]  answer_onehot;
  logic [4:0]  issue_position;
  logic        line_read;
  logic        sender_write;

  always_comb begin
    issue_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (line_to_issue[slot]) begin
        issue_slot = 3'(slot);
      end
    end
    answer_onehot = '0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (line_awaiting[slot]) begin
        answer_onehot = 8'd1 << slot;
      end
    end
    case (issue_slot)
      3'd0: issue_position = 5'd2;
      3'd1: issue_position = 5'd4;
      3'd2: issue_position = 5'd6;
      3'd3: issue_position = 5'd10;
      3'd4: issue_position = 5'd12;
      3'd5: issue_position = 5'd14;
      3'd6: issue_position = 5'd20;
      default: issue_position = 5'd28;
    endcase
  end

  assign issue_onehot = 8'd1 << issue_slot;
  assign line_read = |line_to_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_to_issue <= '0;
      line_awaiting <= '0;
    end else if (fill_start) begin
      line_to_issue <= needed[7:0] & line_slots[7:0];
      line_awaiting <= needed[7:0] & line_slots[7:0];
    end else begin
      if (line_read && above_ready) begin
        line_to_issue <= line_to_issue & ~issue_onehot;
      end
      if (above_rsp_valid) begin
        line_awaiting <= line_awaiting & ~answer_onehot;
      end
    end
  end

  // fill state
  always_ff @(posedge clk) begin
    if (fill_start) begin
      bx <= fill_bx;
      by <= fill_by;
      ctu <= fill_ctu;
      row_tag <= fill_row_tag;
      bypass <= fill_bypass;
      memory_slots <= needed & ~bypass_slots & ~line_slots;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 1'b0;
    end else if (fill_start) begin
      filled <= 1'b0;
    end else begin
      filled <= step == 4'd10 && !fill_read_d1 && !fill_read_d2 && line_to_issue == '0 && line_awaiting == '0;
    end
  end

  // reconstructed beats that carry template positions
  logic        right_beat;
  logic        bottom_beat;
  logic [2:0]  row_index;
  logic        memory_write;
  logic [5:0]  memory_write_address;
  logic [61:0] memory_write_data;
  logic [61:0] memory_write_mask;
  logic [9:0]  sample [4];
  logic [9:0]  luma [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sample[i] = recon_samples[10*i +: 10];
      luma[i] = recon_luma[10*i +: 10];
    end
    right_beat = 1'b0;
    row_index = 3'd0;
    case (recon_row)
      4'd2: begin
        right_beat = 1'b1;
        row_index = 3'd0;
      end
      4'd4: begin
        right_beat = 1'b1;
        row_index = 3'd1;
      end
      4'd6: begin
        right_beat = 1'b1;
        row_index = 3'd2;
      end
      4'd10: begin
        right_beat = 1'b1;
        row_index = 3'd3;
      end
      4'd12: begin
        right_beat = 1'b1;
        row_index = 3'd4;
      end
      4'd14: begin
        right_beat = 1'b1;
        row_index = 3'd5;
      end
      default: begin
        right_beat = 1'b0;
        row_index = 3'd0;
      end
    endcase
    right_beat = right_beat & (recon_quad == 2'd3);
    bottom_beat = recon_row == 4'd15;
  end

  // entry fields: luma [9:0], Cb [19:10], Cr [29:20], second entry 32 bits up
  logic [31:0] field_mask;
  logic [31:0] entry_low;
  logic [29:0] entry_high;
  logic [1:0]  right_word;
  logic        right_high;

  assign field_mask = recon_cr ? 32'h3FF0_03FF : 32'h000F_FFFF;
  assign right_word = (row_index == 3'd0 || row_index == 3'd3) ? 2'd0 : (row_index < 3'd3) ? 2'd1 : 2'd2;
  assign right_high = row_index == 3'd2 || row_index == 3'd3 || row_index == 3'd5;

  always_comb begin
    entry_low = {2'b00, sample[(recon_quad == 2'd0) ? 2 : 0], sample[(recon_quad == 2'd0) ? 2 : 0],
                 luma[(recon_quad == 2'd0) ? 2 : 0]};
    entry_high = {sample[2], sample[2], luma[2]};
    memory_write = 1'b0;
    memory_write_address = '0;
    memory_write_data = '0;
    memory_write_mask = '0;
    if (recon_valid && right_beat) begin
      memory_write = 1'b1;
      memory_write_address = NEIGHBOR_TEMPLATE_BASE + 6'(recon_by) * 6'd3 + 6'(right_word);
      memory_write_data = {sample[3], sample[3], luma[3], 2'b00, sample[3], sample[3], luma[3]};
      memory_write_mask = right_high ? {field_mask[29:0], 32'h0} : {30'h0, field_mask};
    end else if (recon_valid && bottom_beat && recon_write_line) begin
      memory_write = 1'b1;
      memory_write_address = (recon_cr ? NEIGHBOR_LINE_CR_BASE : NEIGHBOR_LINE_CB_BASE) + 6'(recon_quad);
      memory_write_data = {22'h0, recon_samples};
      memory_write_mask = {22'h0, {40{1'b1}}};
    end else if (recon_valid && bottom_beat && recon_by != 2'd3) begin
      memory_write = 1'b1;
      memory_write_address = NEIGHBOR_TEMPLATE_BASE + (6'd4 + 6'(recon_bx)) * 6'd3
                           + ((recon_quad == 2'd1) ? 6'd1 : (recon_quad == 2'd3) ? 6'd2 : 6'd0);
      memory_write_data = {entry_high, entry_low};
      memory_write_mask = {(recon_quad == 2'd0) ? 30'h0 : field_mask[29:0], (recon_quad == 2'd2) ? 32'h0 : field_mask};
    end
  end

  assign ds_write_grant = !memory_write;

  // line sender
  logic        sending;
  logic [1:0]  send_quad;
  logic [1:0]  send_reads;
  logic [1:0]  send_arrivals;
  logic [2:0]  send_writes;
  logic        line_read_memory;
  logic        line_read_d1;
  logic        line_read_d2;
  logic [1:0]  line_word_d1;
  logic [1:0]  line_word_d2;
  logic [4:0]  send_ctu;
  logic [1:0]  send_bx;
  logic [1:0]  send_row_tag;
  logic [39:0] send_luma;
  logic [39:0] send_cb;
  logic [39:0] send_cr;
  logic [5:0]  line_read_address;

  assign line_read_memory = sending && send_reads != 2'd3 && !ds_read_enable && !step_enable;
  assign sender_write = sending && send_arrivals == 2'd3 && !line_read;

  always_comb begin
    case (send_reads)
      2'd0: line_read_address = NEIGHBOR_LINE_LUMA_BASE + {3'b000, send_bx[0], send_quad};
      2'd1: line_read_address = NEIGHBOR_LINE_CB_BASE + 6'(send_quad);
      default: line_read_address = NEIGHBOR_LINE_CR_BASE + 6'(send_quad);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_quad <= 2'd0;
      send_reads <= 2'd0;
      send_arrivals <= 2'd0;
      send_writes <= 3'd0;
      line_read_d1 <= 1'b0;
      line_read_d2 <= 1'b0;
    end else begin
      line_read_d1 <= line_read_memory;
      line_read_d2 <= line_read_d1;
      if (line_start) begin
        sending <= 1'b1;
        send_quad <= 2'd0;
        send_reads <= 2'd0;
        send_arrivals <= 2'd0;
        send_writes <= 3'd0;
      end else if (sending) begin
        if (line_read_memory) begin
          send_reads <= send_reads + 2'd1;
        end
        if (line_read_d2) begin
          send_arrivals <= send_arrivals + 2'd1;
        end
        if (sender_write && above_ready) begin
          if (send_writes == 3'd3) begin
            send_writes <= 3'd0;
            send_reads <= 2'd0;
            send_arrivals <= 2'd0;
            send_quad <= send_quad + 2'd1;
            sending <= send_quad != 2'd3;
          end else begin
            send_writes <= send_writes + 3'd1;
          end
        end
      end
    end
  end

  assign line_done = sender_write && above_ready && send_writes == 3'd3 && send_quad == 2'd3;

  always_ff @(posedge clk) begin
    line_word_d1 <= send_reads;
    line_word_d2 <= line_word_d1;
    if (line_start) begin
      send_ctu <= line_ctu;
      send_bx <= line_bx;
      send_row_tag <= line_row_tag;
    end
  end

  // one word each of luma, Cb and Cr for four entries
  logic [39:0] send_word [3];

  for (genvar word_index = 0; word_index < 3; word_index++) begin : g_send
    logic word_clk;

    cclm_clock_gate u_gate (
      .clk       (clk),
      .enable    (line_read_d2 && line_word_d2 == 2'(word_index)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    logic [39:0] captured;

    always_ff @(posedge word_clk) begin
      captured <= read_data[39:0];
    end

    assign send_word[word_index] = captured;
  end

  assign send_luma = send_word[0];
  assign send_cb = send_word[1];
  assign send_cr = send_word[2];

  // above-line request, fill reads first
  always_comb begin
    above_valid = line_read | sender_write;
    above_write = !line_read;
    if (line_read) begin
      above_addr = 11'(ctu) * 11'd64 + 11'(bx) * 11'd16 + 11'(issue_position);
      above_data = {row_tag, 30'h0};
    end else begin
      above_addr = 11'(send_ctu) * 11'd64 + 11'(send_bx) * 11'd16 + 11'(send_quad) * 11'd4 + 11'(send_writes[1:0]);
      above_data = {send_row_tag, send_cr[10*send_writes[1:0] +: 10], send_cb[10*send_writes[1:0] +: 10],
                    send_luma[10*send_writes[1:0] +: 10]};
    end
  end

  // neighbour memory
  logic       read_enable;
  logic [5:0] read_address;

  always_comb begin
    read_enable = ds_read_enable | fill_read | line_read_memory;
    if (ds_read_enable) begin
      read_address = ds_read_address;
    end else if (step_enable) begin
      read_address = step_address;
    end else begin
      read_address = line_read_address;
    end
  end

  cclm_rf64x64 #(
    .WIDTH (62)
  ) u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (memory_write | ds_write_request),
    .write_address (memory_write ? memory_write_address : ds_write_address),
    .write_data    (memory_write ? memory_write_data : 62'(ds_write_data)),
    .write_mask    (memory_write ? memory_write_mask : 62'(ds_write_mask)),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  assign ds_read_data = read_data[53:0];

  // slot writes from the fill and from the bypass
  logic [15:0] memory_fill;
  logic [15:0] fill_write;
  logic [15:0] bypass_write;
  logic [15:0] write_luma;
  logic [15:0] write_cb;
  logic [15:0] write_cr;
  logic [29:0] slot_entry [16];
  logic [7:0]  poison_write;
  logic [15:0] bypass_mask;

  always_comb begin
    memory_fill = '0;
    if (fill_read_d2) begin
      case (step_d2)
        4'd0: memory_fill = 16'h0009;
        4'd1: memory_fill = 16'h0006;
        4'd2: memory_fill = 16'h0030;
        4'd3: memory_fill = 16'h0040;
        4'd4: memory_fill = 16'h0080;
        4'd5: memory_fill = 16'h0900;
        4'd6: memory_fill = 16'h0600;
        4'd7: memory_fill = 16'h3000;
        4'd8: memory_fill = 16'h4000;
        default: memory_fill = 16'h8000;
      endcase
    end
    fill_write = memory_fill;
    if (above_rsp_valid) begin
      fill_write[7:0] = fill_write[7:0] | answer_onehot;
    end

    bypass_write = '0;
    if (recon_valid && armed && right_beat) begin
      if (bypass[2]) begin
        bypass_write = bypass_write | (16'h0100 << row_index);
      end
      if (bypass[3] && row_index == 3'd1) begin
        bypass_write = bypass_write | 16'h4000;
      end
      if (bypass[3] && row_index == 3'd4) begin
        bypass_write = bypass_write | 16'h8000;
      end
    end
    if (recon_valid && armed && bottom_beat) begin
      if (bypass[0]) begin
        case (recon_quad)
          2'd0: bypass_write = bypass_write | 16'h0001;
          2'd1: bypass_write = bypass_write | 16'h0006;
          2'd2: bypass_write = bypass_write | 16'h0008;
          default: bypass_write = bypass_write | 16'h0030;
        endcase
      end
      if (bypass[1] && recon_quad == 2'd1) begin
        bypass_write = bypass_write | 16'h0040;
      end
      if (bypass[1] && recon_quad == 2'd3) begin
        bypass_write = bypass_write | 16'h0080;
      end
    end

    write_luma = fill_write | bypass_write;
    write_cb = fill_write | (recon_cr ? '0 : bypass_write);
    write_cr = fill_write | (recon_cr ? bypass_write : '0);
    poison_write = fill_start ? 8'hFF : fill_write[7:0];

    for (int slot = 0; slot < 16; slot++) begin
      if (bypass_write[slot]) begin
        if (slot >= 8 || slot == 0 || slot == 3) begin
          slot_entry[slot] = {sample[(slot >= 8) ? 3 : 2], sample[(slot >= 8) ? 3 : 2], luma[(slot >= 8) ? 3 : 2]};
        end else if (slot == 2 || slot == 5) begin
          slot_entry[slot] = {sample[2], sample[2], luma[2]};
        end else begin
          slot_entry[slot] = {sample[0], sample[0], luma[0]};
        end
      end else if (memory_fill[slot]) begin
        slot_entry[slot] = (slot == 3 || slot == 2 || slot == 5 || slot == 11 || slot == 10 || slot == 13)
                           ? read_data[61:32] : read_data[29:0];
      end else begin
        slot_entry[slot] = above_rsp_data[29:0];
      end
    end
  end

  assign bypass_mask = bypass_write;

  // template register, one clock gate for each field of each slot
  logic [9:0]  slot_luma [16];
  logic [9:0]  slot_cb [16];
  logic [9:0]  slot_cr [16];
  logic [7:0]  slot_poison;

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic [2:0] field_clk;
    logic [9:0] luma_field;
    logic [9:0] cb_field;
    logic [9:0] cr_field;

    cclm_clock_gate u_luma_gate (
      .clk       (clk),
      .enable    (write_luma[slot]),
      .scan_en   (scan_en),
      .gated_clk (field_clk[0])
    );

    cclm_clock_gate u_cb_gate (
      .clk       (clk),
      .enable    (write_cb[slot]),
      .scan_en   (scan_en),
      .gated_clk (field_clk[1])
    );

    cclm_clock_gate u_cr_gate (
      .clk       (clk),
      .enable    (write_cr[slot]),
      .scan_en   (scan_en),
      .gated_clk (field_clk[2])
    );

    always_ff @(posedge field_clk[0]) begin
      luma_field <= slot_entry[slot][9:0];
    end

    always_ff @(posedge field_clk[1]) begin
      cb_field <= slot_entry[slot][19:10];
    end

    always_ff @(posedge field_clk[2]) begin
      cr_field <= slot_entry[slot][29:20];
    end

    assign slot_luma[slot] = luma_field;
    assign slot_cb[slot] = cb_field;
    assign slot_cr[slot] = cr_field;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (poison_write[slot]) begin
        slot_poison[slot] <= !fill_start && !memory_fill[slot] && above_rsp_poison;
      end
    end
  end

  for (genvar slot = 0; slot < 16; slot++) begin : g_template
    if (slot < 8) begin : g_line
      assign template_samples[TEMPLATE_W*slot +: TEMPLATE_W] = {slot_poison[slot], slot_cr[slot], slot_cb[slot], slot_luma[slot]};
    end else begin : g_store
      assign template_samples[TEMPLATE_W*slot +: TEMPLATE_W] = {1'b0, slot_cr[slot], slot_cb[slot], slot_luma[slot]};
    end
  end

  // pending bypass samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      pending_cb <= '0;
      pending_cr <= '0;
    end else if (fill_start) begin
      armed <= fill_bypass != 4'd0;
      pending_cb <= needed & bypass_slots;
      pending_cr <= needed & bypass_slots;
    end else begin
      if (recon_valid && recon_last) begin
        armed <= 1'b0;
      end
      if (recon_valid && armed && !recon_cr) begin
        pending_cb <= pending_cb & ~bypass_mask;
      end
      if (recon_valid && armed && recon_cr) begin
        pending_cr <= pending_cr & ~bypass_mask;
      end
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

  // the top folds a row tag mismatch into the poison flag
  clean_response_tag: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(above_rsp_valid && !above_rsp_poison) || above_rsp_data[31:30] == row_tag - 2'd1);

  assign template_ready_cb = filled && pending_cb == '0;
  assign template_ready_cr = filled && pending_cr == '0;
  assign template_complete_cb = recon_valid && armed && !recon_cr && pending_cb != '0 && (pending_cb & ~bypass_mask) == '0;
  assign template_complete_cr = recon_valid && armed && recon_cr && pending_cr != '0 && (pending_cr & ~bypass_mask) == '0;

endmodule
