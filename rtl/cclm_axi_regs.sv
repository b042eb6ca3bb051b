module cclm_axi_regs
  import cclm_pkg::*;
(
  input  logic                  aclk,
  input  logic                  rst_n,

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

  output logic [6:0]            width,
  output logic [7:0]            height,
  output logic [5:0]            qp,
  output logic                  start_toggle,
  output logic                  clear_toggle,

  input  logic                  core_ready,
  input  logic                  core_in_reset,
  input  logic                  busy,
  input  logic [1:0]            pictures_held,
  input  logic                  start_overflow,
  input  logic [31:0]           blocks,
  input  logic [31:0]           pictures,
  input  logic [31:0]           ecc_corrected,
  input  logic [31:0]           ecc_uncorrected,
  input  logic                  ecc_first_valid,
  input  logic [LINE_ADDR_W-1:0] ecc_first_addr,
  input  logic [31:0]           framing_errors,
  input  logic [31:0]           order_errors
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // register words
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] WIDTH = 10'h004;
  localparam logic [9:0] HEIGHT = 10'h005;
  localparam logic [9:0] QP = 10'h006;
  localparam logic [9:0] BLOCKS = 10'h008;
  localparam logic [9:0] PICTURES = 10'h009;
  localparam logic [9:0] ECC_CORRECTED = 10'h00A;
  localparam logic [9:0] ECC_UNCORRECTED = 10'h00B;
  localparam logic [9:0] ECC_FIRST = 10'h00C;
  localparam logic [9:0] FRAMING_ERRORS = 10'h00D;
  localparam logic [9:0] ORDER_ERRORS = 10'h00E;

  function automatic logic core_side(logic [9:0] word);
    return word == CONTROL || word == STATUS || (word >= BLOCKS && word <= ORDER_ERRORS);
  endfunction

  function automatic logic writable(logic [9:0] word);
    return word == CONTROL || word == WIDTH || word == HEIGHT || word == QP;
  endfunction

  function automatic logic mapped(logic [9:0] word);
    return word == ID || writable(word) || word == STATUS || (word >= BLOCKS && word <= ORDER_ERRORS);
  endfunction

  // Readies stand high while a channel is idle, so a transfer offered right
  // after reset is taken on the next edge. During a core reset a core-side
  // address must not be taken, so there a ready waits to see the address first.

  // write channel, address and data in either order
  logic address_taken;
  logic data_taken;
  logic address_held;
  logic data_held;
  logic [9:0] write_word;
  logic [7:0] write_data;
  logic [3:0] write_strobe;
  logic write_allowed;
  logic write_ok;

  assign address_taken = axi_awvalid && axi_awready;
  assign data_taken = axi_wvalid && axi_wready;
  assign write_allowed = core_ready || axi_awvalid && !core_side(axi_awaddr[AXI_ADDR_W-1:2]);
  assign write_ok = writable(write_word) && write_strobe == 4'hF;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      width <= '0;
      height <= '0;
      qp <= '0;
      start_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else if (address_held && data_held) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_bvalid <= 1'b1;
      axi_bresp <= write_ok ? OKAY : SLVERR;
      if (write_ok) begin
        case (write_word)
          CONTROL: begin
            start_toggle <= start_toggle ^ write_data[0];
            clear_toggle <= clear_toggle ^ write_data[1];
          end
          WIDTH: width <= write_data[6:0];
          HEIGHT: height <= write_data[7:0];
          QP: qp <= write_data[5:0];
          default: begin
          end
        endcase
      end
    end else if (axi_bvalid) begin
      if (axi_bready) begin
        axi_bvalid <= 1'b0;
        axi_awready <= write_allowed;
        axi_wready <= write_allowed;
      end
    end else begin
      address_held <= address_held || address_taken;
      data_held <= data_held || data_taken;
      axi_awready <= !(address_held || address_taken) && write_allowed;
      axi_wready <= !(data_held || data_taken) && (write_allowed || address_held || address_taken);
    end
  end

  always_ff @(posedge aclk) begin
    if (address_taken) begin
      write_word <= axi_awaddr[AXI_ADDR_W-1:2];
    end
    if (data_taken) begin
      write_data <= axi_wdata[7:0];
      write_strobe <= axi_wstrb;
    end
  end

  // read channel
  logic read_taken;
  logic [9:0] read_word;
  logic read_allowed;
  logic [31:0] read_value;

  assign read_taken = axi_arvalid && axi_arready;
  assign read_word = axi_araddr[AXI_ADDR_W-1:2];
  assign read_allowed = core_ready || axi_arvalid && !core_side(read_word);

  always_comb begin
    case (read_word)
      ID: read_value = CCLM_ID;
      STATUS: read_value = {27'd0, core_in_reset, start_overflow, pictures_held, busy};
      WIDTH: read_value = {25'd0, width};
      HEIGHT: read_value = {24'd0, height};
      QP: read_value = {26'd0, qp};
      BLOCKS: read_value = blocks;
      PICTURES: read_value = pictures;
      ECC_CORRECTED: read_value = ecc_corrected;
      ECC_UNCORRECTED: read_value = ecc_uncorrected;
      ECC_FIRST: read_value = {ecc_first_valid, 20'd0, ecc_first_addr};
      FRAMING_ERRORS: read_value = framing_errors;
      ORDER_ERRORS: read_value = order_errors;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
    end else if (read_taken) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b1;
      axi_rresp <= mapped(read_word) ? OKAY : SLVERR;
    end else if (axi_rvalid) begin
      if (axi_rready) begin
        axi_rvalid <= 1'b0;
        axi_arready <= read_allowed;
      end
    end else begin
      axi_arready <= read_allowed;
    end
  end

  // values are taken at the edge that accepts the read
  always_ff @(posedge aclk) begin
    if (read_taken) begin
      axi_rdata <= read_value;
    end
  end

endmodule
