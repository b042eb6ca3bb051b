package cclm_pkg;

  // sizing
  localparam int SCORE_WIDTH = 4;

  // samples and beats
  localparam int SAMPLE_W = 10;
  localparam int LUMA_W = 80;
  localparam int CHROMA_W = 80;
  localparam int COEFF_W = 128;
  localparam int RECON_W = 80;
  localparam int RESULT_W = 32;
  localparam int INFO_W = 24;

  // lane link credits
  localparam int LUMA_CREDITS = 8;
  localparam int CHROMA_CREDITS = 8;
  localparam int OUT_CREDITS = 8;
  localparam int ABOVE_CREDITS = 4;

  // above-line memory
  localparam int LINE_ADDR_W = 11;
  localparam int LINE_DATA_W = 32;

  // model numbers in the result word
  localparam logic [1:0] MODE_LT = 2'd0;
  localparam logic [1:0] MODE_L = 2'd1;
  localparam logic [1:0] MODE_T = 2'd2;

  // top level
  localparam int LANES = 4;
  localparam int LUMA_BEATS = 128;
  localparam int CHROMA_BEATS = 64;
  localparam int ORDER_DEPTH = 32;
  localparam int PAIR_DEPTH = 4;
  localparam int LATENCY_LIMIT = 5;
  localparam int LINE_CODE_W = 39;
  localparam int AXI_ADDR_W = 12;
  localparam logic [31:0] CCLM_ID = 32'h4343_4C4D;

  // lane models and template
  localparam int SLOPE_W = 5;
  localparam int SHIFT_W = 4;
  localparam int OFFSET_W = 16;
  localparam int COST_W = 24;
  localparam int TEMPLATE_SLOTS = 16;
  localparam int TEMPLATE_W = 31;
  localparam int RECON_TO_FIT_LIMIT = 13;

  // lane neighbour memory map
  localparam logic [5:0] NEIGHBOR_LEFT_BASE = 6'd0;
  localparam logic [5:0] NEIGHBOR_TEMPLATE_BASE = 6'd16;
  localparam logic [5:0] NEIGHBOR_LINE_LUMA_BASE = 6'd40;
  localparam logic [5:0] NEIGHBOR_LINE_CB_BASE = 6'd48;
  localparam logic [5:0] NEIGHBOR_LINE_CR_BASE = 6'd52;

endpackage
