module sefton_cclm
  import cclm_pkg::*;
(
  input  logic                  clk,
  input  logic                  aclk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,

  input  logic [LUMA_W-1:0]     luma_in_data,
  input  logic                  luma_in_first,
  input  logic                  luma_in_last,
  input  logic                  luma_in_valid,
  output logic                  luma_in_ready,

  input  logic [CHROMA_W-1:0]   chroma_in_data,
  input  logic                  chroma_in_first,
  input  logic                  chroma_in_last,
  input  logic                  chroma_in_valid,
  output logic                  chroma_in_ready,

  output logic [COEFF_W-1:0]    coeff_out_data,
  output logic                  coeff_out_first,
  output logic                  coeff_out_last,
  output logic                  coeff_out_valid,
  input  logic                  coeff_out_ready,

  output logic [RECON_W-1:0]    recon_out_data,
  output logic                  recon_out_first,
  output logic                  recon_out_last,
  output logic                  recon_out_valid,
  input  logic                  recon_out_ready,

  output logic [RESULT_W-1:0]   result_out_data,
  output logic                  result_out_first,
  output logic                  result_out_valid,
  input  logic                  result_out_ready,

  input  logic [AXI_ADDR_W-1:0] axi_awaddr,
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  output logic [1:0]            axi_bresp,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  input  logic [AXI_ADDR_W-1:0] axi_araddr,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,

  input  logic                  scan_en,
  input  logic [5:0]            scan_in,
  output logic [5:0]            scan_out
);

  localparam int LUMA_BUS_W = LUMA_W + 2 + INFO_W;
  localparam int CHROMA_BUS_W = CHROMA_W + 2;
  localparam int COEFF_PAYLOAD_W = COEFF_W + 2;
  localparam int RECON_PAYLOAD_W = RECON_W + 2;
  localparam int RESULT_PAYLOAD_W = RESULT_W + 1;

  // resets
  logic core_early_n;
  logic core_rst_n;
  logic axi_sync_n;
  logic [LANES-1:0] lane_rst_n;

  cclm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_early_n)
  );

  cclm_reset_sync u_axi_reset_sync (
    .clk       (aclk),
    .rst_in_n  (axi_rst_n),
    .rst_out_n (axi_sync_n)
  );

  // The stream ports and the AXI view of the core enter reset one cycle before
  // the core units, so an AXI access whose ready rose just before the reset
  // still completes on values from before it.
  always_ff @(posedge clk) begin
    core_rst_n <= core_early_n;
  end

  // Each lane gets its own reset register, placed beside it. The four are equal, so synthesis would merge
  // them into one that drives every lane, and keep on the process stops that (on the declaration it does not).
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    (* keep *) always_ff @(posedge clk) begin
      lane_rst_n[lane] <= core_rst_n;
    end
  end

  // south-edge inputs
  logic [LUMA_W-1:0] luma_data;
  logic luma_first;
  logic luma_last;
  logic luma_valid;
  logic luma_ready;
  logic [CHROMA_W-1:0] chroma_data;
  logic chroma_first;
  logic chroma_last;
  logic chroma_valid;
  logic chroma_ready;

  cclm_io_regs #(
    .WIDTH (LUMA_W + 2)
  ) u_luma_in (
    .clk       (clk),
    .rst_n     (core_early_n),
    .scan_en   (scan_en),
    .in_data   ({luma_in_data, luma_in_first, luma_in_last}),
    .in_valid  (luma_in_valid),
    .in_ready  (luma_in_ready),
    .out_data  ({luma_data, luma_first, luma_last}),
    .out_valid (luma_valid),
    .out_ready (luma_ready)
  );

  cclm_io_regs #(
    .WIDTH (CHROMA_W + 2)
  ) u_chroma_in (
    .clk       (clk),
    .rst_n     (core_early_n),
    .scan_en   (scan_en),
    .in_data   ({chroma_in_data, chroma_in_first, chroma_in_last}),
    .in_valid  (chroma_in_valid),
    .in_ready  (chroma_in_ready),
    .out_data  ({chroma_data, chroma_first, chroma_last}),
    .out_valid (chroma_valid),
    .out_ready (chroma_ready)
  );

  // registers
  logic [6:0] width;
  logic [7:0] height;
  logic [5:0] qp;
  logic start_toggle;
  logic clear_toggle;
  logic core_ready;
  logic core_in_reset;
  logic clear;
  logic busy;
  logic [1:0] pictures_held;
  logic start_overflow;
  logic [31:0] blocks;
  logic [31:0] pictures;
  logic [31:0] framing_errors;
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_uncorrected;
  logic ecc_first_valid;
  logic [LINE_ADDR_W-1:0] ecc_first_addr;
  logic [31:0] order_errors;

  cclm_axi_regs u_axi_regs (
    .aclk            (aclk),
    .rst_n           (axi_sync_n),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .width           (width),
    .height          (height),
    .qp              (qp),
    .start_toggle    (start_toggle),
    .clear_toggle    (clear_toggle),
    .core_ready      (core_ready),
    .core_in_reset   (core_in_reset),
    .busy            (busy),
    .pictures_held   (pictures_held),
    .start_overflow  (start_overflow),
    .blocks          (blocks),
    .pictures        (pictures),
    .ecc_corrected   (ecc_corrected),
    .ecc_uncorrected (ecc_uncorrected),
    .ecc_first_valid (ecc_first_valid),
    .ecc_first_addr  (ecc_first_addr),
    .framing_errors  (framing_errors),
    .order_errors    (order_errors)
  );

  // dispatcher
  logic [LANES-1:0] dispatch_luma_valid;
  logic [LUMA_W-1:0] dispatch_luma_data;
  logic dispatch_luma_first;
  logic dispatch_luma_last;
  logic [INFO_W-1:0] dispatch_luma_info;
  logic [LANES-1:0] dispatch_chroma_valid;
  logic [CHROMA_W-1:0] dispatch_chroma_data;
  logic dispatch_chroma_first;
  logic dispatch_chroma_last;
  logic [LANES-1:0] spine_luma_credit;
  logic [LANES-1:0] spine_chroma_credit;
  logic order_valid;
  logic [1:0] order_lane;
  logic order_picture_last;
  logic [2:0] block_done;
  logic result_sent;
  logic picture_sent;
  logic [LANES-1:0] luma_depart;
  logic [LANES-1:0] chroma_depart;

  cclm_dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .early_rst_n        (core_early_n),
    .scan_en            (scan_en),
    .axi_rst_n          (axi_sync_n),
    .start_toggle       (start_toggle),
    .clear_toggle       (clear_toggle),
    .width              (width),
    .height             (height),
    .qp                 (qp),
    .core_ready         (core_ready),
    .core_in_reset      (core_in_reset),
    .clear              (clear),
    .busy               (busy),
    .pictures_held      (pictures_held),
    .start_overflow     (start_overflow),
    .blocks             (blocks),
    .pictures           (pictures),
    .framing_errors     (framing_errors),
    .luma_data          (luma_data),
    .luma_first         (luma_first),
    .luma_last          (luma_last),
    .luma_valid         (luma_valid),
    .luma_ready         (luma_ready),
    .chroma_data        (chroma_data),
    .chroma_first       (chroma_first),
    .chroma_last        (chroma_last),
    .chroma_valid       (chroma_valid),
    .chroma_ready       (chroma_ready),
    .lane_luma_valid    (dispatch_luma_valid),
    .lane_luma_data     (dispatch_luma_data),
    .lane_luma_first    (dispatch_luma_first),
    .lane_luma_last     (dispatch_luma_last),
    .lane_luma_info     (dispatch_luma_info),
    .lane_luma_credit   (spine_luma_credit),
    .lane_chroma_valid  (dispatch_chroma_valid),
    .lane_chroma_data   (dispatch_chroma_data),
    .lane_chroma_first  (dispatch_chroma_first),
    .lane_chroma_last   (dispatch_chroma_last),
    .lane_chroma_credit (spine_chroma_credit),
    .order_valid        (order_valid),
    .order_lane         (order_lane),
    .order_picture_last (order_picture_last),
    .block_done         (block_done),
    .result_sent        (result_sent),
    .picture_sent       (picture_sent),
    .luma_depart        (luma_depart),
    .chroma_depart      (chroma_depart)
  );

  // lane-side signals
  logic [LANES-1:0] lane_luma_valid;
  logic [LUMA_W-1:0] lane_luma_data [LANES];
  logic [LANES-1:0] lane_luma_first;
  logic [LANES-1:0] lane_luma_last;
  logic [INFO_W-1:0] lane_luma_info [LANES];
  logic [LANES-1:0] lane_luma_credit;
  logic [LANES-1:0] lane_chroma_valid;
  logic [CHROMA_W-1:0] lane_chroma_data [LANES];
  logic [LANES-1:0] lane_chroma_first;
  logic [LANES-1:0] lane_chroma_last;
  logic [LANES-1:0] lane_chroma_credit;
  logic [COEFF_W-1:0] lane_coeff_data [LANES];
  logic [LANES-1:0] lane_coeff_first;
  logic [LANES-1:0] lane_coeff_last;
  logic [LANES-1:0] lane_coeff_valid;
  logic [LANES-1:0] lane_coeff_credit;
  logic [RECON_W-1:0] lane_recon_data [LANES];
  logic [LANES-1:0] lane_recon_first;
  logic [LANES-1:0] lane_recon_last;
  logic [LANES-1:0] lane_recon_valid;
  logic [LANES-1:0] lane_recon_credit;
  logic [RESULT_W-1:0] lane_result_data [LANES];
  logic [LANES-1:0] lane_result_first;
  logic [LANES-1:0] lane_result_valid;
  logic [LANES-1:0] lane_result_credit;
  logic [LANES-1:0] above_req_valid;
  logic [LANES-1:0] above_req_write;
  logic [LINE_ADDR_W-1:0] above_req_addr [LANES];
  logic [LINE_DATA_W-1:0] above_req_data [LANES];
  logic [LANES-1:0] above_req_credit;
  logic [LANES-1:0] above_rsp_valid;
  logic [LINE_DATA_W-1:0] above_rsp_data;
  logic above_rsp_poison;

  // south station: lanes 0 and 2 take the inbound buses here
  localparam int LANE_OUT_W = COEFF_PAYLOAD_W + RECON_PAYLOAD_W + RESULT_PAYLOAD_W;

  logic [LANES-1:0] south_luma_valid;
  logic [LUMA_BUS_W-1:0] south_luma_bus;
  logic [LANES-1:0] south_chroma_valid;
  logic [CHROMA_BUS_W-1:0] south_chroma_bus;
  logic [5:0] south_out_credit;
  logic [1:0] north_luma_credit;
  logic [1:0] north_chroma_credit;
  logic [5:0] north_out_valid;
  logic [LANE_OUT_W-1:0] north_out [2];
  logic [LANE_OUT_W-1:0] lane_out [LANES];
  logic [LANES-1:0] spine_coeff_valid;
  logic [LANES-1:0] spine_recon_valid;
  logic [LANES-1:0] spine_result_valid;
  logic [LANE_OUT_W-1:0] spine_out [LANES];
  logic [LANES-1:0] collect_coeff_credit;
  logic [LANES-1:0] collect_recon_credit;
  logic [LANES-1:0] collect_result_credit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_out[lane] = {lane_result_data[lane], lane_result_first[lane],
                        lane_recon_data[lane], lane_recon_first[lane], lane_recon_last[lane],
                        lane_coeff_data[lane], lane_coeff_first[lane], lane_coeff_last[lane]};
    end
  end

  cclm_station #(
    .UP_CONTROL_W   (2 * LANES + 6),
    .UP_DATA_W      (LUMA_BUS_W + CHROMA_BUS_W),
    .DOWN_CONTROL_W (5 * LANES),
    .DOWN_DATA_W    (LANES * LANE_OUT_W)
  ) u_south_station (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .up_control_in    ({collect_result_credit[3], collect_result_credit[1],
                        collect_recon_credit[3], collect_recon_credit[1],
                        collect_coeff_credit[3], collect_coeff_credit[1],
                        dispatch_chroma_valid, dispatch_luma_valid}),
    .up_data_in       ({dispatch_chroma_data, dispatch_chroma_first, dispatch_chroma_last,
                        dispatch_luma_data, dispatch_luma_first, dispatch_luma_last, dispatch_luma_info}),
    .up_control_out   ({south_out_credit, south_chroma_valid, south_luma_valid}),
    .up_data_out      ({south_chroma_bus, south_luma_bus}),
    .down_control_in  ({north_out_valid[5], lane_result_valid[2], north_out_valid[4], lane_result_valid[0],
                        north_out_valid[3], lane_recon_valid[2], north_out_valid[2], lane_recon_valid[0],
                        north_out_valid[1], lane_coeff_valid[2], north_out_valid[0], lane_coeff_valid[0],
                        north_chroma_credit[1], lane_chroma_credit[2], north_chroma_credit[0], lane_chroma_credit[0],
                        north_luma_credit[1], lane_luma_credit[2], north_luma_credit[0], lane_luma_credit[0]}),
    .down_data_in     ({north_out[1], lane_out[2], north_out[0], lane_out[0]}),
    .down_control_out ({spine_result_valid, spine_recon_valid, spine_coeff_valid,
                        spine_chroma_credit, spine_luma_credit}),
    .down_data_out    ({spine_out[3], spine_out[2], spine_out[1], spine_out[0]})
  );

  // north station: lanes 1 and 3
  logic [1:0] north_luma_valid;
  logic [LUMA_BUS_W-1:0] north_luma_bus;
  logic [1:0] north_chroma_valid;
  logic [CHROMA_BUS_W-1:0] north_chroma_bus;
  logic [5:0] north_out_credit;

  cclm_station #(
    .UP_CONTROL_W   (10),
    .UP_DATA_W      (LUMA_BUS_W + CHROMA_BUS_W),
    .DOWN_CONTROL_W (10),
    .DOWN_DATA_W    (2 * LANE_OUT_W)
  ) u_north_station (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .up_control_in    ({south_out_credit,
                        south_chroma_valid[3], south_chroma_valid[1], south_luma_valid[3], south_luma_valid[1]}),
    .up_data_in       ({south_chroma_bus, south_luma_bus}),
    .up_control_out   ({north_out_credit, north_chroma_valid, north_luma_valid}),
    .up_data_out      ({north_chroma_bus, north_luma_bus}),
    .down_control_in  ({lane_result_valid[3], lane_result_valid[1], lane_recon_valid[3], lane_recon_valid[1],
                        lane_coeff_valid[3], lane_coeff_valid[1],
                        lane_chroma_credit[3], lane_chroma_credit[1], lane_luma_credit[3], lane_luma_credit[1]}),
    .down_data_in     ({lane_out[3], lane_out[1]}),
    .down_control_out ({north_out_valid, north_chroma_credit, north_luma_credit}),
    .down_data_out    ({north_out[1], north_out[0]})
  );

  // lane inputs, and credits for the lane outputs
  always_comb begin
    lane_luma_valid = {north_luma_valid[1], south_luma_valid[2], north_luma_valid[0], south_luma_valid[0]};
    lane_chroma_valid = {north_chroma_valid[1], south_chroma_valid[2], north_chroma_valid[0], south_chroma_valid[0]};
    lane_coeff_credit = {north_out_credit[1], collect_coeff_credit[2], north_out_credit[0], collect_coeff_credit[0]};
    lane_recon_credit = {north_out_credit[3], collect_recon_credit[2], north_out_credit[2], collect_recon_credit[0]};
    lane_result_credit = {north_out_credit[5], collect_result_credit[2], north_out_credit[4], collect_result_credit[0]};
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane % 2 == 0) begin
        {lane_luma_data[lane], lane_luma_first[lane], lane_luma_last[lane], lane_luma_info[lane]} = south_luma_bus;
        {lane_chroma_data[lane], lane_chroma_first[lane], lane_chroma_last[lane]} = south_chroma_bus;
      end else begin
        {lane_luma_data[lane], lane_luma_first[lane], lane_luma_last[lane], lane_luma_info[lane]} = north_luma_bus;
        {lane_chroma_data[lane], lane_chroma_first[lane], lane_chroma_last[lane]} = north_chroma_bus;
      end
    end
  end

  // collectors
  logic [COEFF_PAYLOAD_W-1:0] coeff_payload [LANES];
  logic [RECON_PAYLOAD_W-1:0] recon_payload [LANES];
  logic [RESULT_PAYLOAD_W-1:0] result_payload [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      {result_payload[lane], recon_payload[lane], coeff_payload[lane]} = spine_out[lane];
    end
  end

  logic coeff_valid;
  logic [COEFF_PAYLOAD_W-1:0] coeff_payload_out;
  logic coeff_ready;
  logic recon_valid;
  logic [RECON_PAYLOAD_W-1:0] recon_payload_out;
  logic recon_ready;
  logic result_valid;
  logic [RESULT_PAYLOAD_W-1:0] result_payload_out;
  logic result_picture_last;
  logic result_ready;

  cclm_collect #(
    .PAYLOAD_W (COEFF_PAYLOAD_W)
  ) u_collect_coeff (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .order_valid        (order_valid),
    .order_lane         (order_lane),
    .order_picture_last (order_picture_last),
    .lane_valid         (spine_coeff_valid),
    .lane_payload       (coeff_payload),
    .lane_credit        (collect_coeff_credit),
    .out_valid          (coeff_valid),
    .out_payload        (coeff_payload_out),
    .out_picture_last   (),
    .out_ready          (coeff_ready),
    .block_done         (block_done[0])
  );

  cclm_collect #(
    .PAYLOAD_W (RECON_PAYLOAD_W)
  ) u_collect_recon (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .order_valid        (order_valid),
    .order_lane         (order_lane),
    .order_picture_last (order_picture_last),
    .lane_valid         (spine_recon_valid),
    .lane_payload       (recon_payload),
    .lane_credit        (collect_recon_credit),
    .out_valid          (recon_valid),
    .out_payload        (recon_payload_out),
    .out_picture_last   (),
    .out_ready          (recon_ready),
    .block_done         (block_done[1])
  );

  cclm_collect #(
    .PAYLOAD_W   (RESULT_PAYLOAD_W),
    .SINGLE_BEAT (1'b1)
  ) u_collect_result (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .order_valid        (order_valid),
    .order_lane         (order_lane),
    .order_picture_last (order_picture_last),
    .lane_valid         (spine_result_valid),
    .lane_payload       (result_payload),
    .lane_credit        (collect_result_credit),
    .out_valid          (result_valid),
    .out_payload        (result_payload_out),
    .out_picture_last   (result_picture_last),
    .out_ready          (result_ready),
    .block_done         (block_done[2])
  );

  // south-edge outputs, the result marked on its picture's last block for the counters
  logic result_port_picture_last;

  cclm_io_regs #(
    .WIDTH (COEFF_PAYLOAD_W),
    .FLAGS (2),
    .GATED (1'b1)
  ) u_coeff_out (
    .clk       (clk),
    .rst_n     (core_early_n),
    .scan_en   (scan_en),
    .in_data   (coeff_payload_out),
    .in_valid  (coeff_valid),
    .in_ready  (coeff_ready),
    .out_data  ({coeff_out_data, coeff_out_first, coeff_out_last}),
    .out_valid (coeff_out_valid),
    .out_ready (coeff_out_ready)
  );

  cclm_io_regs #(
    .WIDTH (RECON_PAYLOAD_W),
    .FLAGS (2),
    .GATED (1'b1)
  ) u_recon_out (
    .clk       (clk),
    .rst_n     (core_early_n),
    .scan_en   (scan_en),
    .in_data   (recon_payload_out),
    .in_valid  (recon_valid),
    .in_ready  (recon_ready),
    .out_data  ({recon_out_data, recon_out_first, recon_out_last}),
    .out_valid (recon_out_valid),
    .out_ready (recon_out_ready)
  );

  cclm_io_regs #(
    .WIDTH (RESULT_PAYLOAD_W + 1),
    .FLAGS (2),
    .GATED (1'b1)
  ) u_result_out (
    .clk       (clk),
    .rst_n     (core_early_n),
    .scan_en   (scan_en),
    .in_data   ({result_payload_out, result_picture_last}),
    .in_valid  (result_valid),
    .in_ready  (result_ready),
    .out_data  ({result_out_data, result_out_first, result_port_picture_last}),
    .out_valid (result_out_valid),
    .out_ready (result_out_ready)
  );

  assign result_sent = result_out_valid && result_out_ready;
  assign picture_sent = result_sent && result_port_picture_last;

  // above-line memory
  cclm_above_line u_above_line (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .clear              (clear),
    .req_valid          (above_req_valid),
    .req_write          (above_req_write),
    .req_addr           (above_req_addr),
    .req_data           (above_req_data),
    .req_credit         (above_req_credit),
    .rsp_valid          (above_rsp_valid),
    .rsp_data           (above_rsp_data),
    .rsp_poison         (above_rsp_poison),
    .corrected_errors   (ecc_corrected),
    .uncorrected_errors (ecc_uncorrected),
    .first_error_valid  (ecc_first_valid),
    .first_error_addr   (ecc_first_addr),
    .order_errors       (order_errors)
  );

  // scan chains 0 to 3 run through the lanes in turn, 4 and 5 are stitched by the flow
  logic [3:0] scan_chain [LANES + 1];
  logic [3:0] scan_end;

  assign scan_chain[0] = scan_in[3:0];

  // Chains 0 to 3 leave u_lane3 in the north-east. Each ends at a register in the south band, so the wire
  // across the top is a full cycle and the output budget covers only the last short hop.
  always_ff @(posedge clk) begin
    scan_end <= scan_chain[LANES];
  end

  assign scan_out = {2'b00, scan_end};

  cclm_lane u_lane0 (
    .clk               (clk),
    .rst_n             (lane_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[0]),
    .scan_out          (scan_chain[1]),
    .luma_in_data      (lane_luma_data[0]),
    .luma_in_first     (lane_luma_first[0]),
    .luma_in_last      (lane_luma_last[0]),
    .luma_in_valid     (lane_luma_valid[0]),
    .luma_in_info      (lane_luma_info[0]),
    .luma_in_credit    (lane_luma_credit[0]),
    .chroma_in_data    (lane_chroma_data[0]),
    .chroma_in_first   (lane_chroma_first[0]),
    .chroma_in_last    (lane_chroma_last[0]),
    .chroma_in_valid   (lane_chroma_valid[0]),
    .chroma_in_credit  (lane_chroma_credit[0]),
    .coeff_out_data    (lane_coeff_data[0]),
    .coeff_out_first   (lane_coeff_first[0]),
    .coeff_out_last    (lane_coeff_last[0]),
    .coeff_out_valid   (lane_coeff_valid[0]),
    .coeff_out_credit  (lane_coeff_credit[0]),
    .recon_out_data    (lane_recon_data[0]),
    .recon_out_first   (lane_recon_first[0]),
    .recon_out_last    (lane_recon_last[0]),
    .recon_out_valid   (lane_recon_valid[0]),
    .recon_out_credit  (lane_recon_credit[0]),
    .result_out_data   (lane_result_data[0]),
    .result_out_first  (lane_result_first[0]),
    .result_out_valid  (lane_result_valid[0]),
    .result_out_credit (lane_result_credit[0]),
    .above_req_valid   (above_req_valid[0]),
    .above_req_write   (above_req_write[0]),
    .above_req_addr    (above_req_addr[0]),
    .above_req_data    (above_req_data[0]),
    .above_req_credit  (above_req_credit[0]),
    .above_rsp_valid   (above_rsp_valid[0]),
    .above_rsp_data    (above_rsp_data),
    .above_rsp_poison  (above_rsp_poison)
  );

  cclm_lane u_lane1 (
    .clk               (clk),
    .rst_n             (lane_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[1]),
    .scan_out          (scan_chain[2]),
    .luma_in_data      (lane_luma_data[1]),
    .luma_in_first     (lane_luma_first[1]),
    .luma_in_last      (lane_luma_last[1]),
    .luma_in_valid     (lane_luma_valid[1]),
    .luma_in_info      (lane_luma_info[1]),
    .luma_in_credit    (lane_luma_credit[1]),
    .chroma_in_data    (lane_chroma_data[1]),
    .chroma_in_first   (lane_chroma_first[1]),
    .chroma_in_last    (lane_chroma_last[1]),
    .chroma_in_valid   (lane_chroma_valid[1]),
    .chroma_in_credit  (lane_chroma_credit[1]),
    .coeff_out_data    (lane_coeff_data[1]),
    .coeff_out_first   (lane_coeff_first[1]),
    .coeff_out_last    (lane_coeff_last[1]),
    .coeff_out_valid   (lane_coeff_valid[1]),
    .coeff_out_credit  (lane_coeff_credit[1]),
    .recon_out_data    (lane_recon_data[1]),
    .recon_out_first   (lane_recon_first[1]),
    .recon_out_last    (lane_recon_last[1]),
    .recon_out_valid   (lane_recon_valid[1]),
    .recon_out_credit  (lane_recon_credit[1]),
    .result_out_data   (lane_result_data[1]),
    .result_out_first  (lane_result_first[1]),
    .result_out_valid  (lane_result_valid[1]),
    .result_out_credit (lane_result_credit[1]),
    .above_req_valid   (above_req_valid[1]),
    .above_req_write   (above_req_write[1]),
    .above_req_addr    (above_req_addr[1]),
    .above_req_data    (above_req_data[1]),
    .above_req_credit  (above_req_credit[1]),
    .above_rsp_valid   (above_rsp_valid[1]),
    .above_rsp_data    (above_rsp_data),
    .above_rsp_poison  (above_rsp_poison)
  );

  cclm_lane u_lane2 (
    .clk               (clk),
    .rst_n             (lane_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[2]),
    .scan_out          (scan_chain[3]),
    .luma_in_data      (lane_luma_data[2]),
    .luma_in_first     (lane_luma_first[2]),
    .luma_in_last      (lane_luma_last[2]),
    .luma_in_valid     (lane_luma_valid[2]),
    .luma_in_info      (lane_luma_info[2]),
    .luma_in_credit    (lane_luma_credit[2]),
    .chroma_in_data    (lane_chroma_data[2]),
    .chroma_in_first   (lane_chroma_first[2]),
    .chroma_in_last    (lane_chroma_last[2]),
    .chroma_in_valid   (lane_chroma_valid[2]),
    .chroma_in_credit  (lane_chroma_credit[2]),
    .coeff_out_data    (lane_coeff_data[2]),
    .coeff_out_first   (lane_coeff_first[2]),
    .coeff_out_last    (lane_coeff_last[2]),
    .coeff_out_valid   (lane_coeff_valid[2]),
    .coeff_out_credit  (lane_coeff_credit[2]),
    .recon_out_data    (lane_recon_data[2]),
    .recon_out_first   (lane_recon_first[2]),
    .recon_out_last    (lane_recon_last[2]),
    .recon_out_valid   (lane_recon_valid[2]),
    .recon_out_credit  (lane_recon_credit[2]),
    .result_out_data   (lane_result_data[2]),
    .result_out_first  (lane_result_first[2]),
    .result_out_valid  (lane_result_valid[2]),
    .result_out_credit (lane_result_credit[2]),
    .above_req_valid   (above_req_valid[2]),
    .above_req_write   (above_req_write[2]),
    .above_req_addr    (above_req_addr[2]),
    .above_req_data    (above_req_data[2]),
    .above_req_credit  (above_req_credit[2]),
    .above_rsp_valid   (above_rsp_valid[2]),
    .above_rsp_data    (above_rsp_data),
    .above_rsp_poison  (above_rsp_poison)
  );

  cclm_lane u_lane3 (
    .clk               (clk),
    .rst_n             (lane_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[3]),
    .scan_out          (scan_chain[4]),
    .luma_in_data      (lane_luma_data[3]),
    .luma_in_first     (lane_luma_first[3]),
    .luma_in_last      (lane_luma_last[3]),
    .luma_in_valid     (lane_luma_valid[3]),
    .luma_in_info      (lane_luma_info[3]),
    .luma_in_credit    (lane_luma_credit[3]),
    .chroma_in_data    (lane_chroma_data[3]),
    .chroma_in_first   (lane_chroma_first[3]),
    .chroma_in_last    (lane_chroma_last[3]),
    .chroma_in_valid   (lane_chroma_valid[3]),
    .chroma_in_credit  (lane_chroma_credit[3]),
    .coeff_out_data    (lane_coeff_data[3]),
    .coeff_out_first   (lane_coeff_first[3]),
    .coeff_out_last    (lane_coeff_last[3]),
    .coeff_out_valid   (lane_coeff_valid[3]),
    .coeff_out_credit  (lane_coeff_credit[3]),
    .recon_out_data    (lane_recon_data[3]),
    .recon_out_first   (lane_recon_first[3]),
    .recon_out_last    (lane_recon_last[3]),
    .recon_out_valid   (lane_recon_valid[3]),
    .recon_out_credit  (lane_recon_credit[3]),
    .result_out_data   (lane_result_data[3]),
    .result_out_first  (lane_result_first[3]),
    .result_out_valid  (lane_result_valid[3]),
    .result_out_credit (lane_result_credit[3]),
    .above_req_valid   (above_req_valid[3]),
    .above_req_write   (above_req_write[3]),
    .above_req_addr    (above_req_addr[3]),
    .above_req_data    (above_req_data[3]),
    .above_req_credit  (above_req_credit[3]),
    .above_rsp_valid   (above_rsp_valid[3]),
    .above_rsp_data    (above_rsp_data),
    .above_rsp_poison  (above_rsp_poison)
  );

  // spine latency, counted from the first register to the last one inclusive
  logic [LANES-1:0] luma_at_port;
  logic [LANES-1:0] chroma_at_port;
  logic [LANES-1:0] coeff_in_queue;
  logic [LANES-1:0] recon_in_queue;
  logic [LANES-1:0] result_in_queue;

  always_ff @(posedge clk) begin
    luma_at_port <= lane_luma_valid;
    chroma_at_port <= lane_chroma_valid;
    coeff_in_queue <= spine_coeff_valid;
    recon_in_queue <= spine_recon_valid;
    result_in_queue <= spine_result_valid;
  end

  // Outbound, a beat may wait in its collector queue, which the output register
  // follows, so the lane port register to the queue may take two cycles less.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_latency_check
    cclm_latency_check #(
      .LIMIT (LATENCY_LIMIT - 1)
    ) u_luma_check (
      .clk    (clk),
      .rst_n  (core_rst_n),
      .depart (luma_depart[lane]),
      .arrive (luma_at_port[lane])
    );

    cclm_latency_check #(
      .LIMIT (LATENCY_LIMIT - 1)
    ) u_chroma_check (
      .clk    (clk),
      .rst_n  (core_rst_n),
      .depart (chroma_depart[lane]),
      .arrive (chroma_at_port[lane])
    );

    cclm_latency_check #(
      .LIMIT (LATENCY_LIMIT - 2)
    ) u_coeff_check (
      .clk    (clk),
      .rst_n  (core_rst_n),
      .depart (lane_coeff_valid[lane]),
      .arrive (coeff_in_queue[lane])
    );

    cclm_latency_check #(
      .LIMIT (LATENCY_LIMIT - 2)
    ) u_recon_check (
      .clk    (clk),
      .rst_n  (core_rst_n),
      .depart (lane_recon_valid[lane]),
      .arrive (recon_in_queue[lane])
    );

    cclm_latency_check #(
      .LIMIT (LATENCY_LIMIT - 2)
    ) u_result_check (
      .clk    (clk),
      .rst_n  (core_rst_n),
      .depart (lane_result_valid[lane]),
      .arrive (result_in_queue[lane])
    );
  end

endmodule
