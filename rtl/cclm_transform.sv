module cclm_transform
  import cclm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [43:0] res_data,
  input  logic [5:0]  res_qp,
  input  logic        res_order_bottom,

  output logic        coeff_valid,
  input  logic        coeff_ready,
  output logic [63:0] coeff_data,
  output logic        coeff_last,

  output logic        rres_valid,
  input  logic        rres_ready,
  output logic [63:0] rres_data,
  output logic        rres_cr,
  output logic [3:0]  rres_row,
  output logic [1:0]  rres_quad,
  output logic        rres_last
);

  // component information: Cr, order_bottom, qp / 6 and qp mod 6
  localparam int COMPONENT_W = 9;

  typedef struct packed {
    logic       cr;
    logic       order_bottom;
    logic [3:0] qp_div;
    logic [2:0] qp_mod;
  } info_t;

  // Strip addresses alternate between two layouts from one block to the next, so that each
  // block is written into the words that the reader of the block before has just read.
  // Strip (line, group) is written as the (16 * group + r)-th strip of its block, where
  // r = {line[1:0], line[3:2]} is the order in which the corner turn lets strips out.
  function automatic logic [5:0] strip_address(input logic parity, input logic [3:0] line, input logic [1:0] group);
    return parity ? {group, line[1:0], line[3:2]} : {line, group};
  endfunction

  function automatic logic [5:0] write_index(input logic [3:0] line, input logic [1:0] group);
    return {group, line[1:0], line[3:2]};
  endfunction

  // rows of the final pass: row 15 first, or rows 2, 4, 6, 10, 12 and 14 first
  localparam logic [3:0] TOP_ROWS [16] = '{4'd2, 4'd4, 4'd6, 4'd10, 4'd12, 4'd14, 4'd0, 4'd1,
                                          4'd3, 4'd5, 4'd7, 4'd8, 4'd9, 4'd11, 4'd13, 4'd15};

  function automatic logic [3:0] final_row(input logic order_bottom, input logic [3:0] position);
    return order_bottom ? position - 4'd1 : TOP_ROWS[position];
  endfunction

  function automatic logic [3:0] final_position(input logic order_bottom, input logic [3:0] row);
    for (int position = 0; position < 16; position++) begin
      if (final_row(order_bottom, 4'(position)) == row) begin
        return 4'(position);
      end
    end
    return 4'd0;
  endfunction

  // Corner turn B lets the rows of a group out in an order that starts with the first rows of
  // the final pass, within the deadlines set by the next group's columns, so the final pass can
  // start on a row as soon as its last strip is written.
  localparam logic [3:0] TOP_EMIT [16] = '{4'd2, 4'd6, 4'd10, 4'd0, 4'd4, 4'd8, 4'd12, 4'd1,
                                          4'd5, 4'd9, 4'd13, 4'd14, 4'd7, 4'd11, 4'd3, 4'd15};
  localparam logic [3:0] BOTTOM_EMIT [16] = '{4'd1, 4'd5, 4'd0, 4'd15, 4'd4, 4'd8, 4'd12, 4'd11,
                                             4'd6, 4'd9, 4'd13, 4'd2, 4'd7, 4'd10, 4'd14, 4'd3};

  function automatic logic [3:0] emit_row(input logic order_bottom, input logic [3:0] index);
    return order_bottom ? BOTTOM_EMIT[index] : TOP_EMIT[index];
  endfunction

  function automatic logic [3:0] emit_index(input logic order_bottom, input logic [3:0] row);
    for (int index = 0; index < 16; index++) begin
      if (emit_row(order_bottom, 4'(index)) == row) begin
        return 4'(index);
      end
    end
    return 4'd0;
  endfunction

  logic enable_in;
  logic enable_mid;
  logic enable_out;
  logic enable_in_next;
  logic enable_mid_next;
  logic enable_out_next;

  // residual intake
  logic [6:0] input_beat;
  logic [3:0] pair_qp_div;
  logic [2:0] pair_qp_mod;
  logic pair_order;
  logic take;
  info_t input_info;

  assign res_ready = enable_in;
  assign take = res_valid && enable_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_beat <= 7'd0;
    end else if (take) begin
      input_beat <= input_beat + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && input_beat == 7'd0) begin
      pair_qp_div <= 4'(res_qp / 6);
      pair_qp_mod <= 3'(res_qp % 6);
      pair_order <= res_order_bottom;
    end
  end

  assign input_info = '{cr: input_beat[6], order_bottom: pair_order, qp_div: pair_qp_div, qp_mod: pair_qp_mod};

  // The residuals are registered on entry, because the scorer drives them from the read select
  // of its queue and the forward engine runs a phase on the beat as it arrives.
  logic residual_valid;
  logic [3:0][10:0] residual;
  info_t residual_info;
  logic residual_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else if (enable_in) begin
      residual_valid <= take;
    end
  end

  cclm_clock_gate u_residual_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    for (int i = 0; i < 4; i++) begin
      residual[i] <= res_data[11*i +: 11];
    end
    residual_info <= input_info;
  end

  // forward horizontal pass
  logic horizontal_valid;
  logic [15:0][15:0] horizontal;
  info_t horizontal_info;

  cclm_dct16 #(
    .IN_W  (11),
    .SHIFT (5),
    .TAG_W (COMPONENT_W)
  ) u_horizontal (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (enable_in),
    .in_valid  (residual_valid),
    .in_data   (residual),
    .in_tag    (residual_info),
    .out_valid (horizontal_valid),
    .out_data  (horizontal),
    .out_tag   (horizontal_info)
  );

  // corner turn A: four rows in, column strips out
  logic [3:0][3:0][15:0] turn_a_load;
  logic [3:0][15:0] turn_a_strip;
  logic [1:0] turn_a_rows;
  logic turn_a_complete;
  info_t turn_a_info;
  logic [4:0] pending_a;
  logic [7:0] written_a;
  logic [7:0] read_a;
  logic write_a;

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      for (int i = 0; i < 4; i++) begin
        turn_a_load[tile][i] = horizontal[4*tile+i];
      end
    end
  end

  cclm_corner_turn u_turn_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (enable_in),
    .load       ({4{horizontal_valid}}),
    .load_data  (turn_a_load),
    .emit_tile  (written_a[1:0]),
    .emit_strip (written_a[3:2]),
    .emit_data  (turn_a_strip)
  );

  assign turn_a_complete = enable_in && horizontal_valid && turn_a_rows == 2'd3;
  assign write_a = enable_in && pending_a != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_a_rows <= 2'd0;
      pending_a <= 5'd0;
      written_a <= 8'd0;
    end else begin
      if (enable_in && horizontal_valid) begin
        turn_a_rows <= turn_a_rows + 2'd1;
      end
      pending_a <= pending_a + (turn_a_complete ? 5'd16 : 5'd0) - 5'(write_a);
      written_a <= written_a + 8'(write_a);
    end
  end

  always_ff @(posedge clk) begin
    if (turn_a_complete) begin
      turn_a_info <= horizontal_info;
    end
  end

  // transpose A
  info_t block_a_info [2];
  logic [5:0] read_a_address;
  logic read_a_enable;
  logic [63:0] read_a_data;
  logic [3:0] read_a_column;
  logic [1:0] read_a_group;
  logic read_a_ready;

  always_ff @(posedge clk) begin
    if (write_a && written_a[5:0] == 6'd0) begin
      block_a_info[written_a[6]] <= turn_a_info;
    end
  end

  assign read_a_column = read_a[5:2];
  assign read_a_group = read_a[1:0];
  assign read_a_ready = 8'(written_a - {read_a[7:6], write_index(read_a_column, read_a_group)} - 8'd1) < 8'd128;
  assign read_a_enable = enable_mid && enable_mid_next && read_a_ready;
  assign read_a_address = strip_address(read_a[6], read_a_column, read_a_group);

  cclm_rf64x64 u_transpose_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_a),
    .write_address (strip_address(written_a[6], {written_a[1:0], written_a[3:2]}, written_a[5:4])),
    .write_data    (turn_a_strip),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_a_enable),
    .read_address  (read_a_address),
    .read_data     (read_a_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_a <= 8'd0;
    end else if (read_a_enable) begin
      read_a <= read_a + 8'd1;
    end
  end

  // reads return two cycles later; a read is issued only when the next cycle is enabled, so
  // the data is taken before the wrapper's register can change again
  logic [1:0] read_a_valid;
  logic [1:0][COMPONENT_W+3:0] read_a_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_a_valid <= 2'b00;
    end else if (enable_mid) begin
      read_a_valid <= {read_a_valid[0], read_a_enable};
    end
  end

  logic mid_clk;

  cclm_clock_gate u_mid_gate (
    .clk       (clk),
    .enable    (enable_mid),
    .scan_en   (scan_en),
    .gated_clk (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    read_a_tag <= {read_a_tag[0], block_a_info[read_a[6]], read_a_column};
  end

  // forward vertical pass
  logic vertical_valid;
  logic [15:0][15:0] vertical;
  logic [COMPONENT_W+3:0] vertical_tag;

  cclm_dct16 #(
    .IN_W  (16),
    .SHIFT (10),
    .TAG_W (COMPONENT_W + 4)
  ) u_vertical (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (enable_mid),
    .in_valid  (read_a_valid[1]),
    .in_data   (read_a_data),
    .in_tag    (read_a_tag[1]),
    .out_valid (vertical_valid),
    .out_data  (vertical),
    .out_tag   (vertical_tag)
  );

  // one quad of vertical frequencies per cycle
  logic serial_valid;
  logic [1:0] serial_quad;
  logic [15:0][15:0] serial;
  logic [COMPONENT_W+3:0] serial_tag;
  info_t serial_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_valid <= 1'b0;
      serial_quad <= 2'd0;
    end else if (enable_mid) begin
      if (vertical_valid) begin
        serial_valid <= 1'b1;
        serial_quad <= 2'd0;
      end else begin
        if (serial_quad == 2'd3) begin
          serial_valid <= 1'b0;
        end
        serial_quad <= serial_quad + 2'd1;
      end
    end
  end

  // the quads shift down to lanes 0 to 3, so the quantizer input needs no select
  always_ff @(posedge mid_clk) begin
    if (vertical_valid) begin
      serial <= vertical;
    end else begin
      serial[11:0] <= serial[15:4];
    end
  end

  always_ff @(posedge mid_clk) begin
    if (vertical_valid) begin
      serial_tag <= vertical_tag;
    end
  end

  assign serial_info = serial_tag[COMPONENT_W+3:4];

  // quantization
  logic level_valid;
  logic [3:0][15:0] level;
  logic [COMPONENT_W+5:0] level_tag;
  info_t level_info;
  logic [3:0] level_column;
  logic [1:0] level_quad;

  cclm_quant #(
    .TAG_W (COMPONENT_W + 6)
  ) u_quant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (enable_mid),
    .in_valid  (serial_valid),
    .in_data   (serial[3:0]),
    .in_qp_mod (serial_info.qp_mod),
    .in_qp_div (serial_info.qp_div),
    .in_tag    ({serial_tag, serial_quad}),
    .out_valid (level_valid),
    .out_level (level),
    .out_tag   (level_tag)
  );

  assign level_info = level_tag[COMPONENT_W+5:6];
  assign level_column = level_tag[5:2];
  assign level_quad = level_tag[1:0];

  // coefficient output
  logic coeff_push;
  logic coeff_pop;
  logic coeff_empty;
  logic coeff_full;
  logic [1:0] coeff_count;
  logic [1:0] coeff_count_next;

  assign coeff_push = enable_mid && level_valid;
  assign coeff_pop = coeff_valid && coeff_ready;
  assign coeff_count_next = coeff_count + 2'(coeff_push) - 2'(coeff_pop);
  assign coeff_valid = !coeff_empty;

  cclm_fifo #(
    .WIDTH (65),
    .DEPTH (2),
    .GATED (1'b1)
  ) u_coeff_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (coeff_push),
    .push_data ({level_info.cr && level_column == 4'd15 && level_quad == 2'd3, level}),
    .pop       (coeff_pop),
    .head      ({coeff_last, coeff_data}),
    .empty     (coeff_empty),
    .full      (coeff_full)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coeff_count <= 2'd0;
    end else begin
      coeff_count <= coeff_count_next;
    end
  end

  // dequantization and inverse vertical pass
  logic scaled_valid;
  logic [3:0][15:0] scaled;
  logic [COMPONENT_W+5:0] scaled_tag;
  logic inverse_valid;
  logic [1:0] inverse_quad;
  logic [3:0][15:0] inverse;
  logic [COMPONENT_W+5:0] inverse_tag;

  cclm_dequant #(
    .TAG_W (COMPONENT_W + 6)
  ) u_dequant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (enable_mid),
    .in_valid  (level_valid),
    .in_level  (level),
    .in_qp_mod (level_info.qp_mod),
    .in_qp_div (level_info.qp_div),
    .in_tag    (level_tag),
    .out_valid (scaled_valid),
    .out_data  (scaled),
    .out_tag   (scaled_tag)
  );

  cclm_idct16 #(
    .SHIFT (7),
    .CLIP  (1'b1),
    .TAG_W (COMPONENT_W + 6)
  ) u_inverse_vertical (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (enable_mid),
    .in_valid  (scaled_valid),
    .in_data   (scaled),
    .in_tag    (scaled_tag),
    .out_valid (inverse_valid),
    .out_quad  (inverse_quad),
    .out_data  (inverse),
    .out_tag   (inverse_tag)
  );

  // corner turn B: four columns in, row strips out
  logic [3:0] turn_b_load;
  logic [3:0][15:0] turn_b_strip;
  logic turn_b_complete;
  info_t turn_b_info;
  logic [4:0] pending_b;
  logic [7:0] written_b;
  logic [7:0] read_b;
  logic write_b;
  logic [3:0] write_b_row;

  assign write_b_row = emit_row(turn_b_info.order_bottom, written_b[3:0]);

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      turn_b_load[tile] = inverse_valid && inverse_quad == 2'(tile);
    end
  end

  cclm_corner_turn u_turn_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (enable_mid),
    .load       (turn_b_load),
    .load_data  ({4{inverse}}),
    .emit_tile  (write_b_row[3:2]),
    .emit_strip (write_b_row[1:0]),
    .emit_data  (turn_b_strip)
  );

  assign turn_b_complete = enable_mid && inverse_valid && inverse_quad == 2'd0 && inverse_tag[3:2] == 2'd3;
  assign write_b = enable_mid && pending_b != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_b <= 5'd0;
      written_b <= 8'd0;
    end else begin
      pending_b <= pending_b + (turn_b_complete ? 5'd16 : 5'd0) - 5'(write_b);
      written_b <= written_b + 8'(write_b);
    end
  end

  always_ff @(posedge clk) begin
    if (turn_b_complete) begin
      turn_b_info <= inverse_tag[COMPONENT_W+5:6];
    end
  end

  // transpose B
  info_t block_b_info [2];
  logic [5:0] read_b_address;
  logic read_b_enable;
  logic [63:0] read_b_data;
  logic [3:0] read_b_row;
  logic [1:0] read_b_group;
  logic read_b_ready;
  info_t read_b_info;

  // the order of a block must be known before its first strip is written, as the next block's
  // writes wait on it; after reset both entries read as the natural order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_b_info[0] <= '0;
      block_b_info[1] <= '0;
    end else if (write_b && written_b[5:0] == 6'd0) begin
      block_b_info[written_b[6]] <= turn_b_info;
    end
  end

  assign read_b_info = block_b_info[read_b[6]];
  assign read_b_row = final_row(read_b_info.order_bottom, read_b[5:2]);
  assign read_b_group = read_b[1:0];
  assign read_b_ready = 8'(written_b - {read_b[7:6], read_b_group, emit_index(read_b_info.order_bottom, read_b_row)} - 8'd1) < 8'd128;
  assign read_b_enable = enable_out && enable_out_next && read_b_ready;
  assign read_b_address = strip_address(read_b[6], read_b_row, read_b_group);

  cclm_rf64x64 u_transpose_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_b),
    .write_address (strip_address(written_b[6], write_b_row, written_b[5:4])),
    .write_data    (turn_b_strip),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_b_enable),
    .read_address  (read_b_address),
    .read_data     (read_b_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_b <= 8'd0;
    end else if (read_b_enable) begin
      read_b <= read_b + 8'd1;
    end
  end

  logic [1:0] read_b_valid;
  logic [1:0][5:0] read_b_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_b_valid <= 2'b00;
    end else if (enable_out) begin
      read_b_valid <= {read_b_valid[0], read_b_enable};
    end
  end

  always_ff @(posedge clk) begin
    if (enable_out) begin
      read_b_tag <= {read_b_tag[0], read_b_info.cr, read_b[5:2] == 4'd15, read_b_row};
    end
  end

  // inverse horizontal pass
  logic output_valid;
  logic [1:0] output_quad;
  logic [3:0][15:0] output_data;
  logic [5:0] output_tag;

  cclm_idct16 #(
    .SHIFT (10),
    .CLIP  (1'b0),
    .TAG_W (6)
  ) u_inverse_horizontal (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (enable_out),
    .in_valid  (read_b_valid[1]),
    .in_data   (read_b_data),
    .in_tag    (read_b_tag[1]),
    .out_valid (output_valid),
    .out_quad  (output_quad),
    .out_data  (output_data),
    .out_tag   (output_tag)
  );

  // inverse residual output
  logic rres_push;
  logic rres_pop;
  logic rres_empty;
  logic rres_full;
  logic [1:0] rres_count;
  logic [1:0] rres_count_next;

  assign rres_push = enable_out && output_valid;
  assign rres_pop = rres_valid && rres_ready;
  assign rres_count_next = rres_count + 2'(rres_push) - 2'(rres_pop);
  assign rres_valid = !rres_empty;

  cclm_fifo #(
    .WIDTH (72),
    .DEPTH (2),
    .GATED (1'b1)
  ) u_rres_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rres_push),
    .push_data ({output_tag[5], output_tag[3:0], output_quad, output_tag[5] && output_tag[4] && output_quad == 2'd3, output_data}),
    .pop       (rres_pop),
    .head      ({rres_cr, rres_row, rres_quad, rres_last, rres_data}),
    .empty     (rres_empty),
    .full      (rres_full)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rres_count <= 2'd0;
    end else begin
      rres_count <= rres_count_next;
    end
  end

  // stage enables, registered. A writer stalls its stage when the reader of the block before
  // has not yet read the word it would overwrite; a reader that waits only leaves a bubble.
  logic [4:0] pending_a_next;
  logic [4:0] pending_b_next;
  logic [7:0] written_a_next;
  logic [7:0] written_b_next;
  logic signed [7:0] lead_a;
  logic signed [7:0] lead_b;
  info_t next_b_info;
  info_t previous_b_info;
  logic [3:0] next_b_row;
  logic [3:0] overwritten_row;
  logic signed [7:0] overwritten_read;

  assign pending_a_next = pending_a + (turn_a_complete ? 5'd16 : 5'd0) - 5'(write_a);
  assign pending_b_next = pending_b + (turn_b_complete ? 5'd16 : 5'd0) - 5'(write_b);
  assign written_a_next = written_a + 8'(write_a);
  assign written_b_next = written_b + 8'(write_b);
  assign lead_a = signed'(read_a + 8'd64 - written_a_next);
  assign lead_b = signed'(read_b + 8'd64 - written_b_next);

  // strip (row, group) of a block goes where strip ({group, row[1:0]}, row[3:2]) of the block
  // before was; the final pass of that block reads it at 4 * position + group
  assign next_b_info = turn_b_complete ? info_t'(inverse_tag[COMPONENT_W+5:6]) : turn_b_info;
  assign previous_b_info = block_b_info[!written_b_next[6]];
  assign next_b_row = emit_row(next_b_info.order_bottom, written_b_next[3:0]);
  assign overwritten_row = {written_b_next[5:4], next_b_row[1:0]};
  assign overwritten_read = signed'({2'b00, final_position(previous_b_info.order_bottom, overwritten_row), next_b_row[3:2]})
                          - signed'({2'b00, written_b_next[5:0]});

  assign enable_in_next = pending_a_next == 5'd0 || lead_a > 8'sd0;
  assign enable_mid_next = coeff_count_next < 2'd2 && (pending_b_next == 5'd0 || lead_b > overwritten_read);
  assign enable_out_next = rres_count_next < 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_in <= 1'b0;
      enable_mid <= 1'b0;
      enable_out <= 1'b0;
    end else begin
      enable_in <= enable_in_next;
      enable_mid <= enable_mid_next;
      enable_out <= enable_out_next;
    end
  end

endmodule
