module cclm_downsample
  import cclm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic                block_parity,
  input  logic                avail_left,
  input  logic                line_slot,
  input  logic [1:0]          by,
  input  logic                write_line,
  output logic                done,

  input  logic                luma_valid,
  input  logic [LUMA_W-1:0]   luma_data,
  output logic                luma_pop,

  output logic                luma_write_enable,
  output logic                luma_write_parity,
  output logic [5:0]          luma_write_address,
  output logic [39:0]         luma_write_data,

  output logic                neighbor_read_enable,
  output logic [5:0]          neighbor_read_address,
  input  logic [53:0]         neighbor_read_data,
  output logic                neighbor_write_request,
  output logic [5:0]          neighbor_write_address,
  output logic [53:0]         neighbor_write_data,
  output logic [53:0]         neighbor_write_mask,
  input  logic                neighbor_write_grant,

  input  logic                chroma_start,
  input  logic                chroma_parity,
  output logic                chroma_done,
  input  logic                chroma_valid,
  input  logic [CHROMA_W-1:0] chroma_data,
  output logic                chroma_pop,
  output logic                orig_write_enable,
  output logic [6:0]          orig_write_address,
  output logic [39:0]         cb_write_data,
  output logic [39:0]         cr_write_data,
  input  logic                orig_write_grant
);

  localparam int QUEUE_DEPTH = 2;

  // block settings
  logic       parity;
  logic       left;
  logic       line_buffer;
  logic [1:0] block_row;
  logic       line;

  always_ff @(posedge clk) begin
    if (start) begin
      parity <= block_parity;
      left <= avail_left;
      line_buffer <= line_slot;
      block_row <= by;
      line <= write_line;
    end
  end

  // intake, with room kept in the write queue for every beat in flight
  logic       active;
  logic [6:0] beat;
  logic [1:0] need;
  logic [2:0] queue_count;
  logic [2:0] reserved;
  logic [1:0] pushes;

  assign need = 2'(beat[2] && beat[1:0] == 2'd3 && beat[4:3] == 2'd3) + 2'(beat[6:2] == 5'd31 && line);
  assign luma_pop = active && luma_valid && 4'(queue_count) + 4'(reserved) + 4'(need) <= 4'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat <= 7'd0;
      reserved <= 3'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        beat <= 7'd0;
      end else if (luma_pop) begin
        beat <= beat + 7'd1;
        active <= beat != 7'd127;
      end
      reserved <= reserved + (luma_pop ? 3'(need) : 3'd0) - 3'(pushes);
    end
  end

  // stage a: popped beat
  logic              a_valid;
  logic [LUMA_W-1:0] a_data;
  logic [6:0]        a_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= luma_pop;
    end
  end

  always_ff @(posedge clk) begin
    a_data <= luma_data;
    a_beat <= beat;
  end

  logic [9:0] pixel [8];
  logic [1:0] a_quad;
  logic [3:0] a_chroma_row;
  logic       a_odd;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pixel[k] = a_data[10*k +: 10];
    end
  end

  assign a_quad = a_beat[1:0];
  assign a_odd = a_beat[2];
  assign a_chroma_row = a_beat[6:3];

  // left column pair sums of the block row, four per word, read ahead of the odd rows that use them
  logic [53:0] left_word;
  logic        left_read_d1;
  logic        left_read_d2;

  assign neighbor_read_enable = a_valid && left && !a_odd && a_quad == 2'd0 && a_chroma_row[1:0] == 2'd0;
  assign neighbor_read_address = NEIGHBOR_LEFT_BASE + {2'b00, block_row, a_chroma_row[3:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_read_d1 <= 1'b0;
      left_read_d2 <= 1'b0;
    end else begin
      left_read_d1 <= neighbor_read_enable;
      left_read_d2 <= left_read_d1;
    end
  end

  logic left_clk;

  cclm_clock_gate u_left_gate (
    .clk       (clk),
    .enable    (left_read_d2),
    .scan_en   (scan_en),
    .gated_clk (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_word <= neighbor_read_data;
  end

  // horizontal 1-2-1 sums of one luma row, the left tap of column 0 added once per output row
  logic [9:0]  previous_pixel;
  logic [9:0]  even_first_pixel;
  logic [10:0] left_sum;
  logic [9:0]  line_left;
  logic [12:0] horizontal [4];
  logic [11:0] line_first;

  assign left_sum = left ? left_word[11*a_chroma_row[1:0] +: 11] : 11'(even_first_pixel) + 11'(pixel[0]);
  assign line_left = left ? left_word[53:44] : pixel[0];

  always_comb begin
    for (int i = 1; i < 4; i++) begin
      horizontal[i] = 13'(pixel[2*i-1]) + 13'({pixel[2*i], 1'b0}) + 13'(pixel[2*i+1]);
    end
    if (a_quad != 2'd0) begin
      horizontal[0] = 13'(previous_pixel) + 13'({pixel[0], 1'b0}) + 13'(pixel[1]);
    end else if (a_odd) begin
      horizontal[0] = 13'(left_sum) + 13'({pixel[0], 1'b0}) + 13'(pixel[1]);
    end else begin
      horizontal[0] = 13'({pixel[0], 1'b0}) + 13'(pixel[1]);
    end
    line_first = 12'(line_left) + 12'({pixel[0], 1'b0}) + 12'(pixel[1]);
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      previous_pixel <= pixel[7];
      if (!a_odd && a_quad == 2'd0) begin
        even_first_pixel <= pixel[0];
      end
    end
  end

  // stage b
  logic        b_valid;
  logic [6:0]  b_beat;
  logic [12:0] b_horizontal [4];
  logic [11:0] b_line_first;
  logic [9:0]  b_last_pixel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_beat <= a_beat;
    for (int i = 0; i < 4; i++) begin
      b_horizontal[i] <= horizontal[i];
    end
    b_line_first <= (a_quad == 2'd0) ? line_first : horizontal[0][11:0];
    b_last_pixel <= pixel[7];
  end

  logic [1:0]  b_quad;
  logic [3:0]  b_chroma_row;
  logic        b_odd;
  logic        b_line_row;

  assign b_quad = b_beat[1:0];
  assign b_odd = b_beat[2];
  assign b_chroma_row = b_beat[6:3];
  assign b_line_row = b_beat[6:2] == 5'd31;

  // even rows wait in the row buffer for the odd row below
  logic [11:0] row_buffer [16];
  logic [9:0]  even_last_pixel;

  for (genvar quad = 0; quad < 4; quad++) begin : g_row_buffer
    logic quad_clk;

    cclm_clock_gate u_gate (
      .clk       (clk),
      .enable    (b_valid && !b_odd && b_quad == 2'(quad)),
      .scan_en   (scan_en),
      .gated_clk (quad_clk)
    );

    logic [11:0] quad_sums [4];

    always_ff @(posedge quad_clk) begin
      for (int i = 0; i < 4; i++) begin
        quad_sums[i] <= b_horizontal[i][11:0];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_sum
      assign row_buffer[4*quad+i] = quad_sums[i];
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid && !b_odd && b_quad == 2'd3) begin
      even_last_pixel <= b_last_pixel;
    end
  end

  // downsampled word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_write_enable <= 1'b0;
    end else begin
      luma_write_enable <= b_valid && b_odd;
    end
  end

  always_ff @(posedge clk) begin
    luma_write_parity <= parity;
    luma_write_address <= {b_chroma_row, b_quad};
    for (int i = 0; i < 4; i++) begin
      luma_write_data[10*i +: 10] <= 10'((14'(row_buffer[4*b_quad+i]) + 14'(b_horizontal[i]) + 14'd4) >> 3);
    end
  end

  // column 31 pair sums for the block to the right, and the line filter of the last luma row
  logic [32:0] left_collect;
  logic [10:0] column_sum;
  logic        push_left;
  logic        push_line;
  logic [5:0]  left_address;
  logic [53:0] left_data;
  logic [5:0]  line_address;
  logic [53:0] line_data;

  assign column_sum = 11'(even_last_pixel) + 11'(b_last_pixel);
  assign push_left = b_valid && b_odd && b_quad == 2'd3 && b_chroma_row[1:0] == 2'd3;
  assign push_line = b_valid && b_line_row && line;
  assign pushes = 2'(push_left) + 2'(push_line);

  // fixed slices: yosys writes a variable base here as a part-select from a negative index, which verilator reads as zero
  always_ff @(posedge clk) begin
    if (b_valid && b_odd && b_quad == 2'd3) begin
      case (b_chroma_row[1:0])
        2'd0: left_collect[10:0] <= column_sum;
        2'd1: left_collect[21:11] <= column_sum;
        2'd2: left_collect[32:22] <= column_sum;
        default: ;
      endcase
    end
  end

  always_comb begin
    left_address = NEIGHBOR_LEFT_BASE + {2'b00, block_row, b_chroma_row[3:2]};
    left_data = {b_last_pixel, column_sum, left_collect};
    line_address = NEIGHBOR_LINE_LUMA_BASE + {3'b000, line_buffer, b_quad};
    line_data[53:40] = '0;
    for (int i = 0; i < 4; i++) begin
      logic [11:0] tap;
      tap = (i == 0) ? b_line_first : b_horizontal[i][11:0];
      line_data[10*i +: 10] = 10'((13'(tap) + 13'd2) >> 2);
    end
  end

  // neighbour write queue, two pushes in the final beat of a write_line block
  logic [5:0]  queue_address [QUEUE_DEPTH];
  logic [53:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  queue_mask [QUEUE_DEPTH];
  logic        queue_head;
  logic        queue_tail;
  logic        queue_pop;

  assign neighbor_write_request = queue_count != 3'd0;
  assign neighbor_write_address = queue_address[queue_head];
  assign neighbor_write_data = queue_data[queue_head];
  // mask codes: 0 line word, 1 four pair sums, 2 four pair sums and the last luma sample
  always_comb begin
    case (queue_mask[queue_head])
      2'd0: neighbor_write_mask = {14'h0000, {40{1'b1}}};
      2'd1: neighbor_write_mask = {10'h000, {44{1'b1}}};
      default: neighbor_write_mask = {54{1'b1}};
    endcase
  end
  assign queue_pop = neighbor_write_request && neighbor_write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= 3'd0;
    end else begin
      queue_head <= queue_head ^ queue_pop;
      queue_tail <= queue_tail ^ (pushes == 2'd1);
      queue_count <= queue_count + 3'(pushes) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_line) begin
      queue_address[queue_tail] <= line_address;
      queue_data[queue_tail] <= line_data;
      queue_mask[queue_tail] <= 2'd0;
    end
    if (push_left) begin
      queue_address[queue_tail ^ push_line] <= left_address;
      queue_data[queue_tail ^ push_line] <= left_data;
      queue_mask[queue_tail ^ push_line] <= (b_chroma_row == 4'd15) ? 2'd2 : 2'd1;
    end
  end

  // the block is done when its last word has left the queue
  logic finishing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
    end else if (luma_pop && beat == 7'd127) begin
      finishing <= 1'b1;
    end else if (done) begin
      finishing <= 1'b0;
    end
  end

  assign done = finishing && !active && !a_valid && !b_valid && !luma_write_enable && queue_count == 3'd0;

  // original chroma, one word for each chroma memory per beat
  logic       chroma_active;
  logic [5:0] chroma_beat;
  logic       chroma_block_parity;

  assign chroma_pop = chroma_active && chroma_valid && orig_write_grant;
  assign chroma_done = chroma_pop && chroma_beat == 6'd63;
  assign orig_write_enable = chroma_pop;
  assign orig_write_address = {chroma_block_parity, chroma_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chroma_active <= 1'b0;
      chroma_beat <= 6'd0;
    end else if (chroma_start) begin
      chroma_active <= 1'b1;
      chroma_beat <= 6'd0;
    end else if (chroma_pop) begin
      chroma_beat <= chroma_beat + 6'd1;
      chroma_active <= chroma_beat != 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_start) begin
      chroma_block_parity <= chroma_parity;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cb_write_data[10*k +: 10] = chroma_data[20*k +: 10];
      cr_write_data[10*k +: 10] = chroma_data[20*k+10 +: 10];
    end
  end

endmodule
