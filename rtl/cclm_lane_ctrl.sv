module cclm_lane_ctrl
  import cclm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                block_valid,
  input  logic [INFO_W-1:0]   block_info,
  input  logic                block_first,

  output logic                ds_start,
  output logic                ds_parity,
  output logic                ds_avail_left,
  output logic [1:0]          ds_by,
  output logic                ds_line_slot,
  output logic                ds_write_line,
  input  logic                ds_done,

  output logic                chroma_start,
  output logic                chroma_parity,
  input  logic                chroma_done,

  output logic                fill_start,
  output logic [1:0]          fill_bx,
  output logic [1:0]          fill_by,
  output logic [4:0]          fill_ctu,
  output logic                fill_avail_left,
  output logic                fill_avail_top,
  output logic                fill_avail_top_right,
  output logic                fill_avail_below_left,
  output logic                fill_top_from_line,
  output logic [1:0]          fill_row_tag,
  output logic [3:0]          fill_bypass,

  input  logic                template_ready_cb,
  input  logic                template_ready_cr,
  input  logic                fit_ready,
  input  logic                fit_done,
  input  logic                fit_done_cr,
  input  logic [1:0]          fit_done_mode,
  output logic                fit_start,
  output logic                fit_start_cr,
  output logic                fit_avail_left,
  output logic                fit_avail_top,
  output logic                fit_avail_top_right,
  output logic                fit_avail_below_left,

  output logic                score_start,
  output logic                score_parity,
  output logic [5:0]          score_qp,
  output logic                order_bottom,
  input  logic                score_idle,
  input  logic                decision_valid,
  input  logic [1:0]          decision_mode,
  input  logic [COST_W-1:0]   decision_cost,
  input  logic                decision_error,
  input  logic                resgen_start,
  output logic                coeff_block_start,
  output logic                coeff_block_first,

  output logic                recon_start,
  output logic                recon_parity,
  output logic [1:0]          recon_bx,
  output logic [1:0]          recon_by,
  output logic                recon_write_line,
  input  logic                recon_done,

  output logic                stream_start,
  output logic                stream_parity,
  output logic                stream_first,
  input  logic                stream_done,

  output logic                line_start,
  output logic [4:0]          line_ctu,
  output logic [1:0]          line_bx,
  output logic [1:0]          line_row_tag,
  input  logic                line_done,

  output logic                result_valid,
  output logic [RESULT_W-1:0] result_data,
  output logic                result_first,
  input  logic                result_ready,
  input  logic                above_idle
);

  // block descriptor fields
  typedef struct packed {
    logic [5:0] qp;
    logic [1:0] row_tag;
    logic       picture;
    logic       write_line;
    logic       top_from_line;
    logic       avail_below_left;
    logic       avail_top_right;
    logic       avail_top;
    logic       avail_left;
    logic [4:0] ctu;
    logic [3:0] block;
  } descriptor_t;

  typedef struct packed {
    logic       first;
    logic [1:0] row_tag;
    logic       picture;
    logic       write_line;
    logic [4:0] ctu;
    logic [3:0] block;
  } block_tag_t;

  // decided block record: tag, mode, error bit and cost, kept for each block parity
  localparam int RECORD_W = 41;
  localparam int RECORD_ERROR = 24;
  localparam int RECORD_MODE = 25;
  localparam int RECORD_BLOCK = 27;
  localparam int RECORD_CTU = 31;
  localparam int RECORD_WRITE_LINE = 36;
  localparam int RECORD_PICTURE = 37;
  localparam int RECORD_ROW_TAG = 38;
  localparam int RECORD_FIRST = 40;

  // block counts of each stage, modulo 8
  logic [2:0] ds_count;
  logic [2:0] ds_done_count;
  logic [2:0] chroma_count;
  logic [2:0] chroma_done_count;
  logic [2:0] fill_count;
  logic [2:0] score_count;
  logic [2:0] decided_count;
  logic [2:0] recon_count;
  logic [2:0] recon_done_count;
  logic [2:0] stream_count;
  logic [2:0] stream_done_count;
  logic [2:0] line_count;
  logic [2:0] line_done_count;
  logic [2:0] retire_count;
  logic       ds_busy;
  logic       chroma_busy;
  logic       stream_busy;
  logic       fits_done;
  logic [1:0] fit_issued;
  logic [1:0] fit_finished;
  logic       previous_valid;
  logic       recon_block;

  descriptor_t ds_desc;
  logic        ds_first;
  block_tag_t  fill_tag;
  logic [5:0]  fill_qp;
  logic [3:0]  fill_avail;
  logic        fill_bottom;
  block_tag_t  score_tag;
  logic [RECORD_W-1:0] record [2];

  // downsampling and chroma loading run at most two blocks ahead of retirement
  assign ds_start = block_valid && !ds_busy && 3'(ds_count - retire_count) < 3'd2 && fill_count == ds_count;
  assign chroma_start = !chroma_busy && 3'(chroma_count - retire_count) < 3'd2;

  assign ds_parity = ds_count[0];
  assign ds_avail_left = block_info[9];
  assign ds_by = {block_info[3], block_info[1]};
  assign ds_line_slot = block_info[0];
  assign ds_write_line = block_info[14];
  assign chroma_parity = chroma_count[0];

  // template fill: the previous fit is done, the block before the previous one is reconstructed,
  // and the previous block's reconstruction has either not begun or ended
  logic [2:0] recon_lag;
  logic       recon_clear;
  logic       bypass_allowed;

  assign recon_lag = fill_count - recon_done_count;
  assign recon_clear = (recon_lag == 3'd0) || (recon_lag == 3'd1 && recon_count == recon_done_count);
  assign bypass_allowed = previous_valid && recon_lag == 3'd1;
  assign fill_start = ds_count != fill_count && fits_done && score_count == fill_count && recon_clear;

  // sides whose samples come from the previous block's reconstruction
  logic [1:0] bx;
  logic [1:0] by;
  logic [1:0] previous_bx;
  logic [1:0] previous_by;
  logic       same_row;
  logic       same_ctu;
  logic       left_ctu;

  assign bx = {ds_desc.block[2], ds_desc.block[0]};
  assign by = {ds_desc.block[3], ds_desc.block[1]};
  assign previous_bx = {score_tag.block[2], score_tag.block[0]};
  assign previous_by = {score_tag.block[3], score_tag.block[1]};
  assign same_row = bypass_allowed && score_tag.row_tag == ds_desc.row_tag && score_tag.picture == ds_desc.picture;
  assign same_ctu = same_row && score_tag.ctu == ds_desc.ctu;
  assign left_ctu = same_row && score_tag.ctu + 5'd1 == ds_desc.ctu && bx == 2'd0 && previous_bx == 2'd3;

  always_comb begin
    fill_bypass[0] = ds_desc.avail_top && !ds_desc.top_from_line && same_ctu && by != 2'd0
                   && previous_bx == bx && previous_by == by - 2'd1;
    fill_bypass[1] = ds_desc.avail_top && ds_desc.avail_top_right && !ds_desc.top_from_line && same_ctu
                   && bx != 2'd3 && by != 2'd0 && previous_bx == bx + 2'd1 && previous_by == by - 2'd1;
    fill_bypass[2] = ds_desc.avail_left && previous_by == by
                   && ((same_ctu && bx != 2'd0 && previous_bx == bx - 2'd1) || left_ctu);
    fill_bypass[3] = ds_desc.avail_left && ds_desc.avail_below_left && by != 2'd3 && previous_by == by + 2'd1
                   && ((same_ctu && bx != 2'd0 && previous_bx == bx - 2'd1) || left_ctu);
  end

  assign fill_bx = bx;
  assign fill_by = by;
  assign fill_ctu = ds_desc.ctu;
  assign fill_avail_left = ds_desc.avail_left;
  assign fill_avail_top = ds_desc.avail_top;
  assign fill_avail_top_right = ds_desc.avail_top_right;
  assign fill_avail_below_left = ds_desc.avail_below_left;
  assign fill_top_from_line = ds_desc.top_from_line;
  assign fill_row_tag = ds_desc.row_tag;

  // fits of the filled block, once the scorer has decided the block before it
  logic fit_allowed;

  assign fit_allowed = !fits_done && decided_count == 3'(fill_count - 3'd1) && fit_ready;
  assign fit_start = fit_allowed && ((template_ready_cb && !fit_issued[0]) || (template_ready_cr && !fit_issued[1]));
  assign fit_start_cr = !(template_ready_cb && !fit_issued[0]);
  assign fit_avail_left = fill_avail[0];
  assign fit_avail_top = fill_avail[1];
  assign fit_avail_top_right = fill_avail[2];
  assign fit_avail_below_left = fill_avail[3];

  // scoring
  assign score_start = score_idle && score_count != fill_count && ds_done_count != score_count
                    && chroma_done_count != score_count;
  assign score_parity = score_count[0];
  assign score_qp = fill_qp;

  // the final pass sends the bottom row first when the next block takes its top or top-right from it
  assign order_bottom = (fill_count != score_count) ? fill_bottom : (score_tag.block[1:0] == 2'd1);

  assign coeff_block_start = resgen_start;
  assign coeff_block_first = score_tag.first;

  // reconstruction waits for the next block's fill so that the fill can take the bypass
  logic [2:0] fill_ahead;

  assign fill_ahead = fill_count - recon_count;
  assign recon_start = decided_count != recon_count && recon_count == recon_done_count && line_done_count == recon_done_count
                    && (fill_ahead == 3'd2 || ds_count == recon_count + 3'd1);
  assign recon_parity = recon_block;
  assign recon_bx = {record[recon_block][RECORD_BLOCK+2], record[recon_block][RECORD_BLOCK]};
  assign recon_by = {record[recon_block][RECORD_BLOCK+3], record[recon_block][RECORD_BLOCK+1]};
  assign recon_write_line = record[recon_block][RECORD_WRITE_LINE];

  // raster output and above-line writes after reconstruction
  logic line_wanted;

  assign stream_start = !stream_busy && stream_count != recon_done_count;
  assign stream_parity = stream_count[0];
  assign stream_first = record[stream_count[0]][RECORD_FIRST];
  assign line_wanted = line_count == line_done_count && line_count != recon_done_count;
  assign line_start = line_wanted && record[line_count[0]][RECORD_WRITE_LINE];
  assign line_ctu = record[line_count[0]][RECORD_CTU +: 5];
  assign line_bx = {record[line_count[0]][RECORD_BLOCK+2], record[line_count[0]][RECORD_BLOCK]};
  assign line_row_tag = record[line_count[0]][RECORD_ROW_TAG +: 2];

  // result, sent once the block's above-line writes are performed and every above-line credit is back
  logic retiring;

  assign retiring = retire_count[0];
  assign result_valid = stream_done_count != retire_count && line_done_count != retire_count && above_idle;
  assign result_data = {record[retiring][RECORD_BLOCK +: 4], record[retiring][COST_W-1:0], record[retiring][RECORD_PICTURE],
                        record[retiring][RECORD_ERROR], record[retiring][RECORD_MODE +: 2]};
  assign result_first = record[retiring][RECORD_FIRST];

  // counters and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ds_count <= '0;
      ds_done_count <= '0;
      chroma_count <= '0;
      chroma_done_count <= '0;
      fill_count <= '0;
      score_count <= '0;
      decided_count <= '0;
      recon_count <= '0;
      recon_done_count <= '0;
      stream_count <= '0;
      stream_done_count <= '0;
      line_count <= '0;
      line_done_count <= '0;
      retire_count <= '0;
      ds_busy <= 1'b0;
      chroma_busy <= 1'b0;
      stream_busy <= 1'b0;
      fits_done <= 1'b1;
      fit_issued <= 2'b00;
      fit_finished <= 2'b00;
      previous_valid <= 1'b0;
      recon_block <= 1'b0;
    end else begin
      if (ds_start) begin
        ds_count <= ds_count + 3'd1;
        ds_busy <= 1'b1;
      end else if (ds_done) begin
        ds_busy <= 1'b0;
      end
      if (ds_done) begin
        ds_done_count <= ds_done_count + 3'd1;
      end

      if (chroma_start) begin
        chroma_count <= chroma_count + 3'd1;
        chroma_busy <= 1'b1;
      end else if (chroma_done) begin
        chroma_busy <= 1'b0;
      end
      if (chroma_done) begin
        chroma_done_count <= chroma_done_count + 3'd1;
      end

      if (fill_start) begin
        fill_count <= fill_count + 3'd1;
        fits_done <= 1'b0;
        fit_issued <= 2'b00;
        fit_finished <= 2'b00;
      end else begin
        if (fit_start) begin
          fit_issued[fit_start_cr] <= 1'b1;
        end
        if (fit_done && fit_done_mode == 2'd2) begin
          fit_finished[fit_done_cr] <= 1'b1;
        end
        if (fit_finished == 2'b11) begin
          fits_done <= 1'b1;
        end
      end

      if (score_start) begin
        score_count <= score_count + 3'd1;
        previous_valid <= 1'b1;
      end
      if (decision_valid) begin
        decided_count <= decided_count + 3'd1;
      end

      if (recon_start) begin
        recon_count <= recon_count + 3'd1;
        recon_block <= recon_count[0];
      end
      if (recon_done) begin
        recon_done_count <= recon_done_count + 3'd1;
      end

      if (stream_start) begin
        stream_count <= stream_count + 3'd1;
        stream_busy <= 1'b1;
      end else if (stream_done) begin
        stream_busy <= 1'b0;
      end
      if (stream_done) begin
        stream_done_count <= stream_done_count + 3'd1;
      end

      if (line_wanted) begin
        line_count <= line_count + 3'd1;
      end
      if ((line_wanted && !line_start) || line_done) begin
        line_done_count <= line_done_count + 3'd1;
      end

      if (result_valid && result_ready) begin
        retire_count <= retire_count + 3'd1;
      end
    end
  end

  // descriptors passed from stage to stage
  always_ff @(posedge clk) begin
    if (ds_start) begin
      ds_desc <= descriptor_t'(block_info);
      ds_first <= block_first;
    end
    if (fill_start) begin
      fill_tag <= {ds_first, ds_desc.row_tag, ds_desc.picture, ds_desc.write_line, ds_desc.ctu, ds_desc.block};
      fill_qp <= ds_desc.qp;
      fill_avail <= {ds_desc.avail_below_left, ds_desc.avail_top_right, ds_desc.avail_top, ds_desc.avail_left};
      fill_bottom <= fill_bypass[0] | fill_bypass[1];
    end
    if (score_start) begin
      score_tag <= fill_tag;
    end
    if (decision_valid) begin
      record[decided_count[0]] <= {score_tag, decision_mode, decision_error, decision_cost};
    end
  end

endmodule
