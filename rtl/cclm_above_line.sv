module cclm_above_line
  import cclm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,

  input  logic [LANES-1:0]       req_valid,
  input  logic [LANES-1:0]       req_write,
  input  logic [LINE_ADDR_W-1:0] req_addr [LANES],
  input  logic [LINE_DATA_W-1:0] req_data [LANES],
  output logic [LANES-1:0]       req_credit,

  output logic [LANES-1:0]       rsp_valid,
  output logic [LINE_DATA_W-1:0] rsp_data,
  output logic                   rsp_poison,

  output logic [31:0]            corrected_errors,
  output logic [31:0]            uncorrected_errors,
  output logic                   first_error_valid,
  output logic [LINE_ADDR_W-1:0] first_error_addr,
  output logic [31:0]            order_errors
);

  localparam int REQUEST_W = 1 + LINE_ADDR_W + LINE_DATA_W;
  localparam int CHECK_W = LINE_CODE_W - LINE_DATA_W - 1;

  // hamming position of each data bit, skipping the powers of two
  function automatic logic [CHECK_W-1:0] data_position(int index);
    int position;
    int count;
    position = 0;
    count = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        count++;
      end
    end
    return CHECK_W'(position);
  endfunction

  function automatic logic [CHECK_W-1:0] check_bits(logic [LINE_DATA_W-1:0] data);
    logic [CHECK_W-1:0] check;
    check = '0;
    for (int i = 0; i < LINE_DATA_W; i++) begin
      if (data[i]) begin
        check = check ^ data_position(i);
      end
    end
    return check;
  endfunction

  // A data bit enters the overall parity once and again for each check bit that covers it, so the
  // parity is taken over the bits whose position has even weight and need not wait for the check bits.
  function automatic logic [LINE_CODE_W-1:0] encode(logic [LINE_DATA_W-1:0] data);
    logic [LINE_DATA_W-1:0] even;
    for (int i = 0; i < LINE_DATA_W; i++) begin
      even[i] = !(^data_position(i));
    end
    return {^(data & even), check_bits(data), data};
  endfunction

  // per-lane request queues
  logic [REQUEST_W-1:0] queue_head [LANES];
  logic [LANES-1:0] queue_empty;
  logic [LANES-1:0] queue_full;
  logic [LANES-1:0] queue_pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    cclm_fifo #(
      .WIDTH (REQUEST_W),
      .DEPTH (ABOVE_CREDITS),
      .GATED (1'b1)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (req_valid[lane]),
      .push_data ({req_write[lane], req_addr[lane], req_data[lane]}),
      .pop       (queue_pop[lane]),
      .head      (queue_head[lane]),
      .empty     (queue_empty[lane]),
      .full      (queue_full[lane])
    );
  end

  // stage registers
  // The queues stand beside their lanes' stations, at both ends of the memory, so only these registers
  // and the grant feed the memory inputs. A queue moves its head into the stage when the stage is empty
  // or granted, and the code is formed on the way.
  localparam int STAGE_W = 1 + LINE_ADDR_W + LINE_CODE_W;

  logic [LANES-1:0] stage_valid;
  logic [LANES-1:0] stage_next;
  logic [STAGE_W-1:0] stage_request [LANES];
  logic [LANES-1:0] grant;

  // The next state is written without the pop, so that only a queue's empty flag travels from the queue
  // to the arbiter. A grant always names a full stage.
  assign queue_pop = ~queue_empty & (~stage_valid | grant);
  assign stage_next = ~queue_empty | (stage_valid & ~grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_next;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
    logic stage_clk;
    logic [STAGE_W-1:0] request;

    cclm_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_pop[lane]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      request <= {queue_head[lane][REQUEST_W-1:LINE_DATA_W], encode(queue_head[lane][LINE_DATA_W-1:0])};
    end

    assign stage_request[lane] = request;
  end

  // round-robin arbiter, one access per cycle
  // The grant is chosen a cycle ahead from the stages' next state and held in a register, so that no
  // arbitration lies between the stages and the memory inputs.
  logic [1:0] last_grant;
  logic [1:0] next_lane;
  logic next_valid;

  always_comb begin
    next_lane = last_grant;
    next_valid = 1'b0;
    for (int offset = 1; offset <= LANES; offset++) begin
      if (!next_valid && stage_next[2'(last_grant + 2'(offset))]) begin
        next_lane = 2'(last_grant + 2'(offset));
        next_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      last_grant <= '0;
    end else begin
      grant <= '0;
      grant[next_lane] <= next_valid;
      if (next_valid) begin
        last_grant <= next_lane;
      end
    end
  end

  logic [STAGE_W-1:0] granted;
  logic grant_valid;
  logic granted_write;
  logic [LINE_ADDR_W-1:0] granted_addr;
  logic [LINE_CODE_W-1:0] granted_code;

  always_comb begin
    granted = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      granted = granted | ({STAGE_W{grant[lane]}} & stage_request[lane]);
    end
  end

  assign grant_valid = |grant;
  assign granted_write = granted[STAGE_W-1];
  assign granted_addr = granted[LINE_CODE_W +: LINE_ADDR_W];
  assign granted_code = granted[LINE_CODE_W-1:0];

  // memory inputs
  logic mem_enable;
  logic mem_write;
  logic [LINE_ADDR_W-1:0] mem_addr;
  logic [LINE_CODE_W-1:0] mem_write_data;
  logic [LINE_CODE_W-1:0] mem_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= '0;
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      req_credit <= queue_pop;
      mem_enable <= grant_valid;
      mem_write <= granted_write;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= granted_addr;
    mem_write_data <= granted_code;
  end

  cclm_ram2048x39 u_ram (
    .clk        (clk),
    .enable     (mem_enable),
    .write      (mem_write),
    .address    (mem_addr),
    .write_data (mem_write_data),
    .read_data  (mem_read_data)
  );

  // read tracking: access, macro output, read register
  logic access_read;
  logic [1:0] access_lane;
  logic [1:0] access_tag;
  logic [LINE_ADDR_W-1:0] access_addr;
  logic macro_read;
  logic [1:0] macro_lane;
  logic [1:0] macro_tag;
  logic [LINE_ADDR_W-1:0] macro_addr;
  logic read_valid;
  logic [1:0] read_lane;
  logic [1:0] read_tag;
  logic [LINE_ADDR_W-1:0] read_addr;
  logic [LINE_CODE_W-1:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      macro_read <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      access_read <= grant_valid && !granted_write;
      macro_read <= access_read;
      read_valid <= macro_read;
    end
  end

  // macro read data is registered before decoding
  always_ff @(posedge clk) begin
    access_lane <= last_grant;
    access_tag <= granted_code[31:30];
    access_addr <= granted_addr;
    macro_lane <= access_lane;
    macro_tag <= access_tag;
    macro_addr <= access_addr;
    read_lane <= macro_lane;
    read_tag <= macro_tag;
    read_addr <= macro_addr;
    read_word <= mem_read_data;
  end

  // decode
  logic [CHECK_W-1:0] syndrome;
  logic parity_error;
  logic single_error;
  logic double_error;
  logic [LINE_DATA_W-1:0] corrected_data;
  logic tag_error;

  assign syndrome = check_bits(read_word[LINE_DATA_W-1:0]) ^ read_word[LINE_DATA_W +: CHECK_W];
  assign parity_error = ^read_word;

  // An odd number of flips whose syndrome names no code position is also uncorrectable.
  always_comb begin
    corrected_data = read_word[LINE_DATA_W-1:0];
    single_error = parity_error && syndrome == '0;
    for (int i = 0; i < CHECK_W; i++) begin
      if (parity_error && syndrome == CHECK_W'(1 << i)) begin
        single_error = 1'b1;
      end
    end
    for (int i = 0; i < LINE_DATA_W; i++) begin
      if (parity_error && syndrome == data_position(i)) begin
        corrected_data[i] = !corrected_data[i];
        single_error = 1'b1;
      end
    end
    double_error = (syndrome != '0 || parity_error) && !single_error;
  end

  // a read carries the reader's row tag, and the writer is the row above
  assign tag_error = !double_error && corrected_data[31:30] != 2'(read_tag - 2'd1);

  // responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= '0;
      rsp_valid[read_lane] <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= corrected_data;
    rsp_poison <= double_error || tag_error;
  end

  // error counters, cleared before the event of the same cycle is counted
  logic first_error_held;

  assign first_error_held = first_error_valid && !clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_errors <= '0;
      uncorrected_errors <= '0;
      first_error_valid <= 1'b0;
      first_error_addr <= '0;
      order_errors <= '0;
    end else begin
      corrected_errors <= (clear ? 32'd0 : corrected_errors) + 32'(read_valid && single_error);
      uncorrected_errors <= (clear ? 32'd0 : uncorrected_errors) + 32'(read_valid && double_error);
      order_errors <= (clear ? 32'd0 : order_errors) + 32'(read_valid && tag_error);
      if (read_valid && double_error && !first_error_held) begin
        first_error_valid <= 1'b1;
        first_error_addr <= read_addr;
      end else if (clear) begin
        first_error_valid <= 1'b0;
        first_error_addr <= '0;
      end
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

  // credits bound every queue, and a grant names a full stage
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((req_valid & queue_full & ~queue_pop) == '0) else $error("above-line request without credit");
      assert ((grant & ~stage_valid) == '0) else $error("grant of an empty stage");
    end
  end

endmodule
