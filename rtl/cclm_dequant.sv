module cclm_dequant #(
  parameter int TAG_W = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic               in_valid,
  input  logic [3:0][15:0]   in_level,
  input  logic [2:0]         in_qp_mod,
  input  logic [3:0]         in_qp_div,
  input  logic [TAG_W-1:0]   in_tag,
  output logic               out_valid,
  output logic [3:0][15:0]   out_data,
  output logic [TAG_W-1:0]   out_tag
);

  function automatic logic [6:0] level_scale(input logic [2:0] qp_mod);
    case (qp_mod)
      0: return 7'd40;
      1: return 7'd45;
      2: return 7'd51;
      3: return 7'd57;
      4: return 7'd64;
      default: return 7'd72;
    endcase
  endfunction

  // stage 1: level times scale, with the rounding offset of a right shift folded in
  logic [3:0] group;
  logic [6:0] scale;
  logic signed [23:0] offset;

  assign group = in_qp_div;
  assign scale = level_scale(in_qp_mod);
  assign offset = group < 4'd5 ? 24'sd1 <<< (4'd4 - group) : 24'sd0;

  logic stage1_valid;
  logic [3:0] stage1_group;
  logic [TAG_W-1:0] stage1_tag;
  logic signed [23:0] product [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (enable) begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && in_valid) begin
      stage1_group <= group;
      stage1_tag <= in_tag;
      for (int lane = 0; lane < 4; lane++) begin
        product[lane] <= 24'(signed'(in_level[lane]) * signed'({1'b0, scale})) + offset;
      end
    end
  end

  // stage 2: shift by qp / 6 - 5 and clip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && stage1_valid) begin
      out_tag <= stage1_tag;
      for (int lane = 0; lane < 4; lane++) begin
        logic signed [28:0] value;
        if (stage1_group >= 4'd5) begin
          value = 29'(product[lane]) <<< (stage1_group - 4'd5);
        end else begin
          value = 29'(product[lane] >>> (4'd5 - stage1_group));
        end
        if (value > 29'sd32767) begin
          out_data[lane] <= 16'sd32767;
        end else if (value < -29'sd32768) begin
          out_data[lane] <= -16'sd32768;
        end else begin
          out_data[lane] <= value[15:0];
        end
      end
    end
  end

endmodule
