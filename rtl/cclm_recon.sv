module cclm_recon
  import cclm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       start,
  input  logic                       block_parity,
  input  logic signed [SLOPE_W-1:0]  slope_cb,
  input  logic [SHIFT_W-1:0]         shift_cb,
  input  logic signed [OFFSET_W-1:0] offset_cb,
  input  logic signed [SLOPE_W-1:0]  slope_cr,
  input  logic [SHIFT_W-1:0]         shift_cr,
  input  logic signed [OFFSET_W-1:0] offset_cr,
  output logic                       done,

  input  logic                       rres_valid,
  output logic                       rres_ready,
  input  logic [63:0]                rres_data,
  input  logic                       rres_cr,
  input  logic [3:0]                 rres_row,
  input  logic [1:0]                 rres_quad,
  input  logic                       rres_last,

  output logic                       luma_read_enable,
  output logic                       luma_read_parity,
  output logic [5:0]                 luma_read_address,
  input  logic [39:0]                luma_read_data_0,
  input  logic [39:0]                luma_read_data_1,

  output logic                       orig_write_cb,
  output logic                       orig_write_cr,
  output logic [6:0]                 orig_write_address,
  output logic [39:0]                orig_write_data,

  output logic                       out_valid,
  output logic                       out_cr,
  output logic [3:0]                 out_row,
  output logic [1:0]                 out_quad,
  output logic [39:0]                out_samples,
  output logic [39:0]                out_luma,
  output logic                       out_last,

  input  logic                       stream_start,
  input  logic                       stream_parity,
  input  logic                       stream_first,
  output logic                       stream_done,
  output logic                       stream_read_enable,
  output logic [6:0]                 stream_read_address,
  input  logic                       stream_read_grant,
  input  logic [39:0]                stream_cb_data,
  input  logic [39:0]                stream_cr_data,
  input  logic [3:0]                 stream_credits,
  output logic                       stream_valid,
  output logic [RECON_W-1:0]         stream_data,
  output logic                       stream_first_beat,
  output logic                       stream_last_beat
);

  // residual intake
  logic accepting;
  logic take;

  assign rres_ready = accepting;
  assign take = rres_valid && accepting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else if (start) begin
      accepting <= 1'b1;
    end else if (take && rres_last) begin
      accepting <= 1'b0;
    end
  end

  assign luma_read_enable = take;
  assign luma_read_parity = block_parity;
  assign luma_read_address = {rres_row, rres_quad};

  // stage valids and beat position
  logic [7:1] valid;
  logic [7:1] last;
  logic       cr [7:1];
  logic [3:0] row [7:1];
  logic [1:0] quad [7:1];
  logic       parity [7:1];
  logic [43:0] residual [6:1];
  logic [43:0] clamped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], take};
    end
  end

  // a residual beyond +-1023 clips the same way as its clamp, so 11 bits carry it exactly
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [15:0] value;
      value = signed'(rres_data[16*i +: 16]);
      if (value > 16'sd1023) begin
        clamped[11*i +: 11] = 11'sd1023;
      end else if (value < -16'sd1024) begin
        clamped[11*i +: 11] = -11'sd1024;
      end else begin
        clamped[11*i +: 11] = value[10:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    last <= {last[6:1], rres_last};
    cr[1] <= rres_cr;
    row[1] <= rres_row;
    quad[1] <= rres_quad;
    parity[1] <= block_parity;
    residual[1] <= clamped;
    for (int stage = 2; stage <= 7; stage++) begin
      cr[stage] <= cr[stage-1];
      row[stage] <= row[stage-1];
      quad[stage] <= quad[stage-1];
      parity[stage] <= parity[stage-1];
    end
    for (int stage = 2; stage <= 6; stage++) begin
      residual[stage] <= residual[stage-1];
    end
  end

  // prediction, with the ping-pong select and the slope registered ahead of the multiply
  logic signed [SLOPE_W-1:0]  slope;
  logic [SHIFT_W-1:0]         shift;
  logic signed [OFFSET_W-1:0] offset;
  logic [9:0]                 luma_s3 [4];
  logic signed [15:0]         product [4];
  logic [9:0]                 luma_s4 [4];
  logic signed [15:0]         shifted [4];
  logic [9:0]                 luma_s5 [4];
  logic [9:0]                 prediction [4];
  logic [9:0]                 luma_s6 [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      luma_s3[i] <= parity[2] ? luma_read_data_1[10*i +: 10] : luma_read_data_0[10*i +: 10];
    end
    slope <= cr[2] ? slope_cr : slope_cb;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      product[i] <= 16'(slope) * signed'({6'b000000, luma_s3[i]});
      luma_s4[i] <= luma_s3[i];
    end
  end

  assign shift = cr[4] ? shift_cr : shift_cb;
  assign offset = cr[5] ? offset_cr : offset_cb;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      shifted[i] <= product[i] >>> shift;
      luma_s5[i] <= luma_s4[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic signed [16:0] sum;
      sum = 17'(shifted[i]) + 17'(offset);
      prediction[i] <= (sum < 0) ? 10'd0 : (sum > 17'sd1023) ? 10'd1023 : sum[9:0];
      luma_s6[i] <= luma_s5[i];
    end
  end

  // reconstruction
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic signed [16:0] sum;
      sum = signed'({7'b0000000, prediction[i]}) + 17'(signed'(residual[6][11*i +: 11]));
      out_samples[10*i +: 10] <= (sum < 0) ? 10'd0 : (sum > 17'sd1023) ? 10'd1023 : sum[9:0];
      out_luma[10*i +: 10] <= luma_s6[i];
    end
  end

  assign out_valid = valid[7];
  assign out_cr = cr[7];
  assign out_row = row[7];
  assign out_quad = quad[7];
  assign out_last = last[7];
  assign done = valid[7] && last[7];

  // reconstructed samples replace the block's original chroma, which scoring no longer needs
  assign orig_write_cb = valid[7] && !cr[7];
  assign orig_write_cr = valid[7] && cr[7];
  assign orig_write_address = {parity[7], row[7], quad[7]};
  assign orig_write_data = out_samples;

  // raster output of the reconstructed block
  logic       streaming;
  logic [5:0] stream_beat;
  logic       stream_block_parity;
  logic       stream_block_first;
  logic [1:0] in_flight;
  logic       stream_issue;
  logic [2:1] issued;
  logic [5:0] issued_beat [2:1];

  assign stream_read_enable = streaming && stream_credits > 4'(in_flight);
  assign stream_issue = stream_read_enable && stream_read_grant;
  assign stream_read_address = {stream_block_parity, stream_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      stream_beat <= 6'd0;
      issued <= '0;
      in_flight <= 2'd0;
    end else begin
      issued <= {issued[1], stream_issue};
      in_flight <= in_flight + 2'(stream_issue) - 2'(issued[2]);
      if (stream_start) begin
        streaming <= 1'b1;
        stream_beat <= 6'd0;
      end else if (stream_issue) begin
        stream_beat <= stream_beat + 6'd1;
        streaming <= stream_beat != 6'd63;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      stream_block_parity <= stream_parity;
      stream_block_first <= stream_first;
    end
    issued_beat[1] <= stream_beat;
    issued_beat[2] <= issued_beat[1];
  end

  assign stream_valid = issued[2];
  assign stream_first_beat = stream_block_first && issued_beat[2] == 6'd0;
  assign stream_last_beat = issued_beat[2] == 6'd63;
  assign stream_done = issued[2] && issued_beat[2] == 6'd63;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stream_data[20*k +: 10] = stream_cb_data[10*k +: 10];
      stream_data[20*k+10 +: 10] = stream_cr_data[10*k +: 10];
    end
  end

endmodule
