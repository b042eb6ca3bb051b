module cclm_lane
  import cclm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  input  logic [LUMA_W-1:0]   luma_in_data,
  input  logic                luma_in_first,
  input  logic                luma_in_last,
  input  logic                luma_in_valid,
  input  logic [INFO_W-1:0]   luma_in_info,
  output logic                luma_in_credit,

  input  logic [CHROMA_W-1:0] chroma_in_data,
  input  logic                chroma_in_first,
  input  logic                chroma_in_last,
  input  logic                chroma_in_valid,
  output logic                chroma_in_credit,

  output logic [COEFF_W-1:0]  coeff_out_data,
  output logic                coeff_out_first,
  output logic                coeff_out_last,
  output logic                coeff_out_valid,
  input  logic                coeff_out_credit,

  output logic [RECON_W-1:0]  recon_out_data,
  output logic                recon_out_first,
  output logic                recon_out_last,
  output logic                recon_out_valid,
  input  logic                recon_out_credit,

  output logic [RESULT_W-1:0] result_out_data,
  output logic                result_out_first,
  output logic                result_out_valid,
  input  logic                result_out_credit,

  output logic                above_req_valid,
  output logic                above_req_write,
  output logic [LINE_ADDR_W-1:0] above_req_addr,
  output logic [LINE_DATA_W-1:0] above_req_data,
  input  logic                above_req_credit,
  input  logic                above_rsp_valid,
  input  logic [LINE_DATA_W-1:0] above_rsp_data,
  input  logic                above_rsp_poison
);

  assign scan_out = scan_in;

  // port registers, input buffers and credits
  logic                   ds_start;
  logic                   luma_valid;
  logic [LUMA_W-1:0]      luma_data;
  logic                   luma_pop;
  logic                   block_valid;
  logic [INFO_W-1:0]      block_info;
  logic                   block_first;
  logic                   chroma_valid;
  logic [CHROMA_W-1:0]    chroma_data;
  logic                   chroma_pop;
  logic                   coeff_block_start;
  logic                   coeff_block_first;
  logic                   coeff_valid;
  logic [63:0]            coeff_data;
  logic                   coeff_last;
  logic                   coeff_ready;
  logic                   stream_valid;
  logic [RECON_W-1:0]     stream_data;
  logic                   stream_first_beat;
  logic                   stream_last_beat;
  logic [3:0]             stream_credits;
  logic                   result_valid;
  logic [RESULT_W-1:0]    result_data;
  logic                   result_first;
  logic                   result_ready;
  logic                   above_valid;
  logic                   above_write;
  logic [LINE_ADDR_W-1:0] above_addr;
  logic [LINE_DATA_W-1:0] above_data;
  logic                   above_ready;
  logic                   above_idle;
  logic                   response_valid;
  logic [LINE_DATA_W-1:0] response_data;
  logic                   response_poison;

  cclm_lane_ports u_ports (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .luma_in_data      (luma_in_data),
    .luma_in_first     (luma_in_first),
    .luma_in_last      (luma_in_last),
    .luma_in_valid     (luma_in_valid),
    .luma_in_info      (luma_in_info),
    .luma_in_credit    (luma_in_credit),
    .chroma_in_data    (chroma_in_data),
    .chroma_in_first   (chroma_in_first),
    .chroma_in_last    (chroma_in_last),
    .chroma_in_valid   (chroma_in_valid),
    .chroma_in_credit  (chroma_in_credit),
    .coeff_out_data    (coeff_out_data),
    .coeff_out_first   (coeff_out_first),
    .coeff_out_last    (coeff_out_last),
    .coeff_out_valid   (coeff_out_valid),
    .coeff_out_credit  (coeff_out_credit),
    .recon_out_data    (recon_out_data),
    .recon_out_first   (recon_out_first),
    .recon_out_last    (recon_out_last),
    .recon_out_valid   (recon_out_valid),
    .recon_out_credit  (recon_out_credit),
    .result_out_data   (result_out_data),
    .result_out_first  (result_out_first),
    .result_out_valid  (result_out_valid),
    .result_out_credit (result_out_credit),
    .above_req_valid   (above_req_valid),
    .above_req_write   (above_req_write),
    .above_req_addr    (above_req_addr),
    .above_req_data    (above_req_data),
    .above_req_credit  (above_req_credit),
    .above_rsp_valid   (above_rsp_valid),
    .above_rsp_data    (above_rsp_data),
    .above_rsp_poison  (above_rsp_poison),
    .luma_valid        (luma_valid),
    .luma_data         (luma_data),
    .luma_pop          (luma_pop),
    .block_valid       (block_valid),
    .block_info        (block_info),
    .block_first       (block_first),
    .block_taken       (ds_start),
    .chroma_valid      (chroma_valid),
    .chroma_data       (chroma_data),
    .chroma_pop        (chroma_pop),
    .coeff_block_start (coeff_block_start),
    .coeff_block_first (coeff_block_first),
    .coeff_valid       (coeff_valid),
    .coeff_data        (coeff_data),
    .coeff_last        (coeff_last),
    .coeff_ready       (coeff_ready),
    .recon_valid       (stream_valid),
    .recon_data        (stream_data),
    .recon_first       (stream_first_beat),
    .recon_last        (stream_last_beat),
    .recon_credits     (stream_credits),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .result_first      (result_first),
    .result_ready      (result_ready),
    .above_valid       (above_valid),
    .above_write       (above_write),
    .above_addr        (above_addr),
    .above_data        (above_data),
    .above_ready       (above_ready),
    .above_idle        (above_idle),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .response_poison   (response_poison)
  );

  // block sequencer
  logic                       ds_parity;
  logic                       ds_avail_left;
  logic [1:0]                 ds_by;
  logic                       ds_line_slot;
  logic                       ds_write_line;
  logic                       ds_done;
  logic                       chroma_start;
  logic                       chroma_parity;
  logic                       chroma_done;
  logic                       fill_start;
  logic [1:0]                 fill_bx;
  logic [1:0]                 fill_by;
  logic [4:0]                 fill_ctu;
  logic                       fill_avail_left;
  logic                       fill_avail_top;
  logic                       fill_avail_top_right;
  logic                       fill_avail_below_left;
  logic                       fill_top_from_line;
  logic [1:0]                 fill_row_tag;
  logic [3:0]                 fill_bypass;
  logic                       template_ready_cb;
  logic                       template_ready_cr;
  logic                       template_complete_cb;
  logic                       template_complete_cr;
  logic                       fit_ready;
  logic                       fit_done;
  logic                       fit_done_cr;
  logic [1:0]                 fit_done_mode;
  logic                       fit_start;
  logic                       fit_start_cr;
  logic                       fit_avail_left;
  logic                       fit_avail_top;
  logic                       fit_avail_top_right;
  logic                       fit_avail_below_left;
  logic                       score_start;
  logic                       score_parity;
  logic [5:0]                 score_qp;
  logic                       order_bottom;
  logic                       score_idle;
  logic                       decision_valid;
  logic [1:0]                 decision_mode;
  logic [COST_W-1:0]          decision_cost;
  logic                       decision_error;
  logic                       resgen_start;
  logic                       recon_start;
  logic                       recon_parity;
  logic [1:0]                 recon_bx;
  logic [1:0]                 recon_by;
  logic                       recon_write_line;
  logic                       recon_done;
  logic                       stream_start;
  logic                       stream_parity;
  logic                       stream_first;
  logic                       stream_done;
  logic                       line_start;
  logic [4:0]                 line_ctu;
  logic [1:0]                 line_bx;
  logic [1:0]                 line_row_tag;
  logic                       line_done;

  cclm_lane_ctrl u_ctrl (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .block_valid           (block_valid),
    .block_info            (block_info),
    .block_first           (block_first),
    .ds_start              (ds_start),
    .ds_parity             (ds_parity),
    .ds_avail_left         (ds_avail_left),
    .ds_by                 (ds_by),
    .ds_line_slot          (ds_line_slot),
    .ds_write_line         (ds_write_line),
    .ds_done               (ds_done),
    .chroma_start          (chroma_start),
    .chroma_parity         (chroma_parity),
    .chroma_done           (chroma_done),
    .fill_start            (fill_start),
    .fill_bx               (fill_bx),
    .fill_by               (fill_by),
    .fill_ctu              (fill_ctu),
    .fill_avail_left       (fill_avail_left),
    .fill_avail_top        (fill_avail_top),
    .fill_avail_top_right  (fill_avail_top_right),
    .fill_avail_below_left (fill_avail_below_left),
    .fill_top_from_line    (fill_top_from_line),
    .fill_row_tag          (fill_row_tag),
    .fill_bypass           (fill_bypass),
    .template_ready_cb     (template_ready_cb),
    .template_ready_cr     (template_ready_cr),
    .fit_ready             (fit_ready),
    .fit_done              (fit_done),
    .fit_done_cr           (fit_done_cr),
    .fit_done_mode         (fit_done_mode),
    .fit_start             (fit_start),
    .fit_start_cr          (fit_start_cr),
    .fit_avail_left        (fit_avail_left),
    .fit_avail_top         (fit_avail_top),
    .fit_avail_top_right   (fit_avail_top_right),
    .fit_avail_below_left  (fit_avail_below_left),
    .score_start           (score_start),
    .score_parity          (score_parity),
    .score_qp              (score_qp),
    .order_bottom          (order_bottom),
    .score_idle            (score_idle),
    .decision_valid        (decision_valid),
    .decision_mode         (decision_mode),
    .decision_cost         (decision_cost),
    .decision_error        (decision_error),
    .resgen_start          (resgen_start),
    .coeff_block_start     (coeff_block_start),
    .coeff_block_first     (coeff_block_first),
    .recon_start           (recon_start),
    .recon_parity          (recon_parity),
    .recon_bx              (recon_bx),
    .recon_by              (recon_by),
    .recon_write_line      (recon_write_line),
    .recon_done            (recon_done),
    .stream_start          (stream_start),
    .stream_parity         (stream_parity),
    .stream_first          (stream_first),
    .stream_done           (stream_done),
    .line_start            (line_start),
    .line_ctu              (line_ctu),
    .line_bx               (line_bx),
    .line_row_tag          (line_row_tag),
    .line_done             (line_done),
    .result_valid          (result_valid),
    .result_data           (result_data),
    .result_first          (result_first),
    .result_ready          (result_ready),
    .above_idle            (above_idle)
  );

  // downsampling and chroma loading
  logic        luma_write_enable;
  logic        luma_write_parity;
  logic [5:0]  luma_write_address;
  logic [39:0] luma_write_data;
  logic        ds_read_enable;
  logic [5:0]  ds_read_address;
  logic        ds_write_request;
  logic [5:0]  ds_write_address;
  logic [53:0] ds_write_data;
  logic [53:0] ds_write_mask;
  logic        ds_write_grant;
  logic [53:0] neighbor_read_data;
  logic        chroma_write_enable;
  logic [6:0]  chroma_write_address;
  logic [39:0] cb_write_data;
  logic [39:0] cr_write_data;
  logic        chroma_write_grant;

  cclm_downsample u_downsample (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .start                  (ds_start),
    .block_parity           (ds_parity),
    .avail_left             (ds_avail_left),
    .line_slot              (ds_line_slot),
    .by                     (ds_by),
    .write_line             (ds_write_line),
    .done                   (ds_done),
    .luma_valid             (luma_valid),
    .luma_data              (luma_data),
    .luma_pop               (luma_pop),
    .luma_write_enable      (luma_write_enable),
    .luma_write_parity      (luma_write_parity),
    .luma_write_address     (luma_write_address),
    .luma_write_data        (luma_write_data),
    .neighbor_read_enable   (ds_read_enable),
    .neighbor_read_address  (ds_read_address),
    .neighbor_read_data     (neighbor_read_data),
    .neighbor_write_request (ds_write_request),
    .neighbor_write_address (ds_write_address),
    .neighbor_write_data    (ds_write_data),
    .neighbor_write_mask    (ds_write_mask),
    .neighbor_write_grant   (ds_write_grant),
    .chroma_start           (chroma_start),
    .chroma_parity          (chroma_parity),
    .chroma_done            (chroma_done),
    .chroma_valid           (chroma_valid),
    .chroma_data            (chroma_data),
    .chroma_pop             (chroma_pop),
    .orig_write_enable      (chroma_write_enable),
    .orig_write_address     (chroma_write_address),
    .cb_write_data          (cb_write_data),
    .cr_write_data          (cr_write_data),
    .orig_write_grant       (chroma_write_grant)
  );

  // neighbour store, template and above line
  logic [TEMPLATE_SLOTS*TEMPLATE_W-1:0] template_samples;
  logic                                 recon_out_beat;
  logic                                 recon_out_cr;
  logic [3:0]                           recon_out_row;
  logic [1:0]                           recon_out_quad;
  logic [39:0]                          recon_out_samples;
  logic [39:0]                          recon_out_luma;
  logic                                 recon_out_end;

  cclm_neighbor u_neighbor (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .fill_start            (fill_start),
    .fill_bx               (fill_bx),
    .fill_by               (fill_by),
    .fill_ctu              (fill_ctu),
    .fill_avail_left       (fill_avail_left),
    .fill_avail_top        (fill_avail_top),
    .fill_avail_top_right  (fill_avail_top_right),
    .fill_avail_below_left (fill_avail_below_left),
    .fill_top_from_line    (fill_top_from_line),
    .fill_row_tag          (fill_row_tag),
    .fill_bypass           (fill_bypass),
    .template_ready_cb     (template_ready_cb),
    .template_ready_cr     (template_ready_cr),
    .template_complete_cb  (template_complete_cb),
    .template_complete_cr  (template_complete_cr),
    .template_samples      (template_samples),
    .recon_valid           (recon_out_beat),
    .recon_cr              (recon_out_cr),
    .recon_row             (recon_out_row),
    .recon_quad            (recon_out_quad),
    .recon_samples         (recon_out_samples),
    .recon_luma            (recon_out_luma),
    .recon_last            (recon_out_end),
    .recon_bx              (recon_bx),
    .recon_by              (recon_by),
    .recon_write_line      (recon_write_line),
    .ds_read_enable        (ds_read_enable),
    .ds_read_address       (ds_read_address),
    .ds_write_request      (ds_write_request),
    .ds_write_address      (ds_write_address),
    .ds_write_data         (ds_write_data),
    .ds_write_mask         (ds_write_mask),
    .ds_write_grant        (ds_write_grant),
    .ds_read_data          (neighbor_read_data),
    .line_start            (line_start),
    .line_ctu              (line_ctu),
    .line_bx               (line_bx),
    .line_row_tag          (line_row_tag),
    .line_done             (line_done),
    .above_valid           (above_valid),
    .above_write           (above_write),
    .above_addr            (above_addr),
    .above_data            (above_data),
    .above_ready           (above_ready),
    .above_rsp_valid       (response_valid),
    .above_rsp_data        (response_data),
    .above_rsp_poison      (response_poison)
  );

  // model fit
  logic signed [SLOPE_W-1:0]  fit_slope;
  logic [SHIFT_W-1:0]         fit_shift;
  logic signed [OFFSET_W-1:0] fit_offset;
  logic                       fit_poisoned;

  cclm_fit u_fit (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (fit_start),
    .start_cr         (fit_start_cr),
    .avail_left       (fit_avail_left),
    .avail_top        (fit_avail_top),
    .avail_top_right  (fit_avail_top_right),
    .avail_below_left (fit_avail_below_left),
    .template_samples (template_samples),
    .ready            (fit_ready),
    .done             (fit_done),
    .done_cr          (fit_done_cr),
    .done_mode        (fit_done_mode),
    .slope            (fit_slope),
    .shift            (fit_shift),
    .offset           (fit_offset),
    .poisoned         (fit_poisoned)
  );

  // scoring, decision and residuals
  logic                       score_luma_read;
  logic                       score_luma_parity;
  logic [5:0]                 score_luma_address;
  logic                       score_luma_grant;
  logic                       score_cb_read;
  logic                       score_cr_read;
  logic [6:0]                 score_orig_address;
  logic [39:0]                luma_read_data [2];
  logic [39:0]                cb_read_data;
  logic [39:0]                cr_read_data;
  logic                       res_valid;
  logic                       res_ready;
  logic [43:0]                res_data;
  logic [5:0]                 res_qp;
  logic                       res_order_bottom;
  logic signed [SLOPE_W-1:0]  recon_slope_cb;
  logic [SHIFT_W-1:0]         recon_shift_cb;
  logic signed [OFFSET_W-1:0] recon_offset_cb;
  logic signed [SLOPE_W-1:0]  recon_slope_cr;
  logic [SHIFT_W-1:0]         recon_shift_cr;
  logic signed [OFFSET_W-1:0] recon_offset_cr;

  cclm_score u_score (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (score_start),
    .block_parity      (score_parity),
    .block_qp          (score_qp),
    .order_bottom      (order_bottom),
    .idle              (score_idle),
    .fit_done          (fit_done),
    .fit_cr            (fit_done_cr),
    .fit_mode          (fit_done_mode),
    .fit_slope         (fit_slope),
    .fit_shift         (fit_shift),
    .fit_offset        (fit_offset),
    .fit_poisoned      (fit_poisoned),
    .luma_read_enable  (score_luma_read),
    .luma_read_parity  (score_luma_parity),
    .luma_read_address (score_luma_address),
    .luma_read_grant   (score_luma_grant),
    .luma_read_data_0  (luma_read_data[0]),
    .luma_read_data_1  (luma_read_data[1]),
    .cb_read_enable    (score_cb_read),
    .cr_read_enable    (score_cr_read),
    .orig_read_address (score_orig_address),
    .cb_read_data      (cb_read_data),
    .cr_read_data      (cr_read_data),
    .decision_valid    (decision_valid),
    .decision_mode     (decision_mode),
    .decision_cost     (decision_cost),
    .decision_error    (decision_error),
    .resgen_start      (resgen_start),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .res_qp            (res_qp),
    .res_order_bottom  (res_order_bottom),
    .recon_parity      (recon_parity),
    .recon_slope_cb    (recon_slope_cb),
    .recon_shift_cb    (recon_shift_cb),
    .recon_offset_cb   (recon_offset_cb),
    .recon_slope_cr    (recon_slope_cr),
    .recon_shift_cr    (recon_shift_cr),
    .recon_offset_cr   (recon_offset_cr)
  );

  // transform
  logic        rres_valid;
  logic        rres_ready;
  logic [63:0] rres_data;
  logic        rres_cr;
  logic [3:0]  rres_row;
  logic [1:0]  rres_quad;
  logic        rres_last;

  cclm_transform u_transform (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_qp           (res_qp),
    .res_order_bottom (res_order_bottom),
    .coeff_valid      (coeff_valid),
    .coeff_ready      (coeff_ready),
    .coeff_data       (coeff_data),
    .coeff_last       (coeff_last),
    .rres_valid       (rres_valid),
    .rres_ready       (rres_ready),
    .rres_data        (rres_data),
    .rres_cr          (rres_cr),
    .rres_row         (rres_row),
    .rres_quad        (rres_quad),
    .rres_last        (rres_last)
  );

  // reconstruction and raster output
  logic        recon_luma_read;
  logic        recon_luma_parity;
  logic [5:0]  recon_luma_address;
  logic        recon_orig_cb;
  logic        recon_orig_cr;
  logic [6:0]  recon_orig_address;
  logic [39:0] recon_orig_data;
  logic        stream_read;
  logic [6:0]  stream_address;
  logic        stream_grant;

  cclm_recon u_recon (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (recon_start),
    .block_parity        (recon_parity),
    .slope_cb            (recon_slope_cb),
    .shift_cb            (recon_shift_cb),
    .offset_cb           (recon_offset_cb),
    .slope_cr            (recon_slope_cr),
    .shift_cr            (recon_shift_cr),
    .offset_cr           (recon_offset_cr),
    .done                (recon_done),
    .rres_valid          (rres_valid),
    .rres_ready          (rres_ready),
    .rres_data           (rres_data),
    .rres_cr             (rres_cr),
    .rres_row            (rres_row),
    .rres_quad           (rres_quad),
    .rres_last           (rres_last),
    .luma_read_enable    (recon_luma_read),
    .luma_read_parity    (recon_luma_parity),
    .luma_read_address   (recon_luma_address),
    .luma_read_data_0    (luma_read_data[0]),
    .luma_read_data_1    (luma_read_data[1]),
    .orig_write_cb       (recon_orig_cb),
    .orig_write_cr       (recon_orig_cr),
    .orig_write_address  (recon_orig_address),
    .orig_write_data     (recon_orig_data),
    .out_valid           (recon_out_beat),
    .out_cr              (recon_out_cr),
    .out_row             (recon_out_row),
    .out_quad            (recon_out_quad),
    .out_samples         (recon_out_samples),
    .out_luma            (recon_out_luma),
    .out_last            (recon_out_end),
    .stream_start        (stream_start),
    .stream_parity       (stream_parity),
    .stream_first        (stream_first),
    .stream_done         (stream_done),
    .stream_read_enable  (stream_read),
    .stream_read_address (stream_address),
    .stream_read_grant   (stream_grant),
    .stream_cb_data      (cb_read_data),
    .stream_cr_data      (cr_read_data),
    .stream_credits      (stream_credits),
    .stream_valid        (stream_valid),
    .stream_data         (stream_data),
    .stream_first_beat   (stream_first_beat),
    .stream_last_beat    (stream_last_beat)
  );

  // luma ping and pong, reconstruction reads first
  for (genvar slot = 0; slot < 2; slot++) begin : g_luma
    logic recon_here;
    logic score_here;

    assign recon_here = recon_luma_read && recon_luma_parity == slot[0];
    assign score_here = score_luma_read && score_luma_parity == slot[0];

    cclm_rf64x64 #(
      .WIDTH (40)
    ) u_memory (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_enable  (luma_write_enable && luma_write_parity == slot[0]),
      .write_address (luma_write_address),
      .write_data    (luma_write_data),
      .write_mask    ({40{1'b1}}),
      .read_enable   (recon_here || score_here),
      .read_address  (recon_here ? recon_luma_address : score_luma_address),
      .read_data     (luma_read_data[slot])
    );
  end

  assign score_luma_grant = !(recon_luma_read && recon_luma_parity == score_luma_parity);

  // original chroma, later the reconstruction; reconstruction writes and scoring reads come first
  assign chroma_write_grant = !(recon_orig_cb || recon_orig_cr);
  assign stream_grant = !(score_cb_read || score_cr_read);

  cclm_rf128x64 #(
    .WIDTH (40)
  ) u_cb_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (recon_orig_cb || chroma_write_enable),
    .write_address (recon_orig_cb ? recon_orig_address : chroma_write_address),
    .write_data    (recon_orig_cb ? recon_orig_data : cb_write_data),
    .write_mask    ({40{1'b1}}),
    .read_enable   (score_cb_read || (stream_read && stream_grant)),
    .read_address  (score_cb_read ? score_orig_address : stream_address),
    .read_data     (cb_read_data)
  );

  cclm_rf128x64 #(
    .WIDTH (40)
  ) u_cr_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (recon_orig_cr || chroma_write_enable),
    .write_address (recon_orig_cr ? recon_orig_address : chroma_write_address),
    .write_data    (recon_orig_cr ? recon_orig_data : cr_write_data),
    .write_mask    ({40{1'b1}}),
    .read_enable   (score_cr_read || (stream_read && stream_grant)),
    .read_address  (score_cr_read ? score_orig_address : stream_address),
    .read_data     (cr_read_data)
  );

  // a reconstructed sample that completes a template must reach its three fitted models within the limit
  logic [3:0] loop_age_cb;
  logic [3:0] loop_age_cr;
  logic       fit_complete_cb;
  logic       fit_complete_cr;

  assign fit_complete_cb = fit_done && !fit_done_cr && fit_done_mode == 2'd2;
  assign fit_complete_cr = fit_done && fit_done_cr && fit_done_mode == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || fit_complete_cb) begin
      loop_age_cb <= 4'd0;
    end else if ((template_complete_cb || loop_age_cb != 4'd0) && loop_age_cb != 4'd15) begin
      loop_age_cb <= loop_age_cb + 4'd1;
    end
    if (!rst_n || fit_complete_cr) begin
      loop_age_cr <= 4'd0;
    end else if ((template_complete_cr || loop_age_cr != 4'd0) && loop_age_cr != 4'd15) begin
      loop_age_cr <= loop_age_cr + 4'd1;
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

  recon_to_fit_cb: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) loop_age_cb <= 4'(RECON_TO_FIT_LIMIT));
  recon_to_fit_cr: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) loop_age_cr <= 4'(RECON_TO_FIT_LIMIT));

endmodule
