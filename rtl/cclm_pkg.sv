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

endpackage
