module cclm_collect
  import cclm_pkg::*;
#(
  parameter int PAYLOAD_W = 8,
  parameter bit SINGLE_BEAT = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 order_valid,
  input  logic [1:0]           order_lane,
  input  logic                 order_picture_last,

  input  logic [LANES-1:0]     lane_valid,
  input  logic [PAYLOAD_W-1:0] lane_payload [LANES],
  output logic [LANES-1:0]     lane_credit,

  output logic                 out_valid,
  output logic [PAYLOAD_W-1:0] out_payload,
  output logic                 out_picture_last,
  input  logic                 out_ready,
  output logic                 block_done
);

  // Bit 0 of a payload marks the block's last beat, except on a stream of one
  // beat for each block.
  function automatic logic block_end(logic last_beat);
    return SINGLE_BEAT || last_beat;
  endfunction

  // one queue for each lane, as deep as the lane's credits
  logic [PAYLOAD_W-1:0] lane_head [LANES];
  logic [LANES-1:0] lane_empty;
  logic [LANES-1:0] lane_full;
  logic [LANES-1:0] lane_pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_queue
    cclm_fifo #(
      .WIDTH (PAYLOAD_W),
      .DEPTH (OUT_CREDITS),
      .GATED (1'b1)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (lane_valid[lane]),
      .push_data (lane_payload[lane]),
      .pop       (lane_pop[lane]),
      .head      (lane_head[lane]),
      .empty     (lane_empty[lane]),
      .full      (lane_full[lane])
    );
  end

  // dispatch order of the blocks
  logic [2:0] order_head;
  logic order_empty;
  logic order_full;
  logic order_pop;
  logic [1:0] head_lane;
  logic transfer;

  cclm_fifo #(
    .WIDTH (3),
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (order_valid),
    .push_data ({order_lane, order_picture_last}),
    .pop       (order_pop),
    .head      (order_head),
    .empty     (order_empty),
    .full      (order_full)
  );

  assign head_lane = order_head[2:1];
  assign out_valid = !order_empty && !lane_empty[head_lane];

  always_comb begin
    out_payload = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      out_payload = out_payload | ({PAYLOAD_W{head_lane == 2'(lane)}} & lane_head[lane]);
    end
  end

  assign out_picture_last = order_head[0] && block_end(out_payload[0]);
  assign transfer = out_valid && out_ready;
  assign order_pop = transfer && block_end(out_payload[0]);

  always_comb begin
    lane_pop = '0;
    lane_pop[head_lane] = transfer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= '0;
      block_done <= 1'b0;
    end else begin
      lane_credit <= lane_pop;
      block_done <= order_pop;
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

  // the dispatcher bounds the order queue, and credits bound the lane queues
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(order_valid && order_full)) else $error("order queue overflow");
      assert ((lane_valid & lane_full & ~lane_pop) == '0) else $error("lane sent without credit");
    end
  end

endmodule
