module cclm_transform_tb;

  localparam string CASES = "tests/cases/transform/";
  localparam int MAX_LINES = 16384;
  localparam int MAX_COMPONENTS = MAX_LINES / 64;
  // blocks 0 to 3 are sent one at a time, each after the last has left, which is the lane's
  // schedule; blocks 4 to 19 follow back to back with every sink ready; the rest see random
  // input gaps and output stalls
  localparam int ISOLATED_BLOCKS = 4;
  localparam int SUSTAINED_END = 20;
  localparam int TIMEOUT_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #500 clk = !clk;

  logic        res_valid;
  logic        res_ready;
  logic [43:0] res_data;
  logic [5:0]  res_qp;
  logic        res_order_bottom;
  logic        coeff_valid;
  logic        coeff_ready;
  logic [63:0] coeff_data;
  logic        coeff_last;
  logic        rres_valid;
  logic        rres_ready;
  logic [63:0] rres_data;
  logic        rres_cr;
  logic [3:0]  rres_row;
  logic [1:0]  rres_quad;
  logic        rres_last;

  cclm_transform dut (.*);

  // case files
  logic [67:0] residual_lines [MAX_LINES];
  logic [67:0] level_lines [MAX_LINES];
  logic [67:0] inverse_lines [MAX_LINES];
  logic [7:0]  block_lines [MAX_COMPONENTS];
  logic [31:0] meta_lines [2];
  int components;

  // Cb and Cr of a block share qp and order, so each component is paired with the next unused
  // one that has the same settings, or with itself when none is left
  int block_cb [MAX_COMPONENTS];
  int block_cr [MAX_COMPONENTS];
  int blocks;

  initial begin
    bit used [MAX_COMPONENTS];
    $readmemh({CASES, "residual.hex"}, residual_lines);
    $readmemh({CASES, "level.hex"}, level_lines);
    $readmemh({CASES, "inverse.hex"}, inverse_lines);
    $readmemh({CASES, "block.hex"}, block_lines);
    $readmemh({CASES, "meta.hex"}, meta_lines);
    components = int'(meta_lines[0]);
    if (components < 2 || components > MAX_COMPONENTS || meta_lines[1] != 32'(64 * components)) begin
      $display("BENCH FAIL: case files unreadable (components %0d)", components);
      $finish;
    end
    blocks = 0;
    for (int i = 0; i < components; i++) begin
      if (!used[i]) begin
        int partner;
        partner = i;
        for (int j = i + 1; j < components; j++) begin
          if (!used[j] && block_lines[j][6:0] == block_lines[i][6:0]) begin
            partner = j;
            break;
          end
        end
        used[i] = 1'b1;
        used[partner] = 1'b1;
        block_cb[blocks] = i;
        block_cr[blocks] = partner;
        blocks++;
      end
    end
  end

  function automatic int component_of(input int block, input bit cr);
    return cr ? block_cr[block] : block_cb[block];
  endfunction

  function automatic int final_row(input bit order_bottom, input int position);
    int top_rows [16] = '{2, 4, 6, 10, 12, 14, 0, 1, 3, 5, 7, 8, 9, 11, 13, 15};
    return order_bottom ? (position + 15) % 16 : top_rows[position];
  endfunction

  // cycle counter and traffic mode
  int cycle;
  bit random_traffic;
  bit hold_input;
  int errors;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
    errors = 0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
  end

  // residual source
  int send_block;
  int send_beat;
  int first_take [MAX_COMPONENTS];
  int cr_take [MAX_COMPONENTS];

  always_comb begin
    int line;
    line = 64 * component_of(send_block, send_beat >= 64) + send_beat % 64;
    for (int i = 0; i < 4; i++) begin
      res_data[11*i +: 11] = residual_lines[line][16*i +: 11];
    end
    res_qp = block_lines[block_cb[send_block]][5:0];
    res_order_bottom = block_lines[block_cb[send_block]][6];
  end

  initial begin
    send_block = 0;
    send_beat = 0;
    res_valid = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_n && send_block < blocks) begin
      if (res_valid && res_ready) begin
        if (send_beat == 0) begin
          first_take[send_block] <= cycle;
        end
        if (send_beat == 64) begin
          cr_take[send_block] <= cycle;
        end
        if (send_beat == 127) begin
          send_beat <= 0;
          send_block <= send_block + 1;
        end else begin
          send_beat <= send_beat + 1;
        end
      end
      if (!res_valid || res_ready) begin
        res_valid <= (send_block + (res_valid && res_ready && send_beat == 127) < blocks)
                  && !(res_valid && res_ready && send_beat == 127 && send_block + 1 < ISOLATED_BLOCKS)
                  && !hold_input
                  && (!random_traffic || $urandom_range(3) != 0);
      end
    end else begin
      res_valid <= 1'b0;
    end
  end

  // sinks with random stalls
  always_ff @(posedge clk) begin
    coeff_ready <= !random_traffic || $urandom_range(4) != 0;
    rres_ready <= !random_traffic || ($urandom_range(9) < 7 && !(cycle % 512 < 40));
  end

  // coefficient checker
  int coeff_block;
  int coeff_beat;
  int first_coeff [MAX_COMPONENTS];

  initial begin
    coeff_block = 0;
    coeff_beat = 0;
  end

  always_ff @(posedge clk) begin
    if (coeff_valid && coeff_ready) begin
      int line;
      line = 64 * component_of(coeff_block, coeff_beat >= 64) + coeff_beat % 64;
      if (coeff_block >= blocks) begin
        $display("cycle %0d: coefficient beat after the last block", cycle);
        errors <= errors + 1;
      end else if (coeff_data !== level_lines[line][63:0] || coeff_last !== (coeff_beat == 127)) begin
        if (errors < 10) begin
          $display("cycle %0d: block %0d coefficient beat %0d got %h last %b, expected %h", cycle, coeff_block,
                   coeff_beat, coeff_data, coeff_last, level_lines[line][63:0]);
        end
        errors <= errors + 1;
      end
      if (coeff_beat == 0) begin
        first_coeff[coeff_block] <= cycle;
      end
      if (coeff_beat == 127) begin
        coeff_beat <= 0;
        coeff_block <= coeff_block + 1;
      end else begin
        coeff_beat <= coeff_beat + 1;
      end
    end
  end

  // inverse residual checker
  int rres_block;
  int rres_beat;
  int first_rres [MAX_COMPONENTS];
  int cr_rres [MAX_COMPONENTS];

  initial begin
    rres_block = 0;
    rres_beat = 0;
  end

  always_ff @(posedge clk) begin
    if (rres_valid && rres_ready) begin
      int line;
      bit order_bottom;
      int row;
      line = 64 * component_of(rres_block, rres_beat >= 64) + rres_beat % 64;
      order_bottom = block_lines[block_cb[rres_block]][6];
      row = final_row(order_bottom, (rres_beat % 64) / 4);
      if (rres_block >= blocks) begin
        $display("cycle %0d: inverse beat after the last block", cycle);
        errors <= errors + 1;
      end else if (rres_data !== inverse_lines[line][63:0] || rres_cr !== (rres_beat >= 64) || rres_row !== 4'(row)
                   || rres_quad !== 2'(rres_beat % 4) || rres_last !== (rres_beat == 127)) begin
        if (errors < 10) begin
          $display("cycle %0d: block %0d inverse beat %0d got %h cr %b row %0d quad %0d last %b, expected %h row %0d",
                   cycle, rres_block, rres_beat, rres_data, rres_cr, rres_row, rres_quad, rres_last,
                   inverse_lines[line][63:0], row);
        end
        errors <= errors + 1;
      end
      if (rres_beat == 0) begin
        first_rres[rres_block] <= cycle;
      end
      if (rres_beat == 64) begin
        cr_rres[rres_block] <= cycle;
      end
      if (rres_beat == 127) begin
        rres_beat <= 0;
        rres_block <= rres_block + 1;
      end else begin
        rres_beat <= rres_beat + 1;
      end
    end
  end

  // traffic phases, figures and verdict
  initial begin
    random_traffic = 1'b0;
    hold_input = 1'b0;
    wait (rst_n);
    for (int b = 1; b < ISOLATED_BLOCKS; b++) begin
      wait (send_block == b);
      hold_input = 1'b1;
      wait (rres_block == b);
      @(posedge clk);
      hold_input = 1'b0;
    end
    wait (rres_block == SUSTAINED_END);
    random_traffic = 1'b1;
  end

  initial begin
    int top_latency;
    int bottom_latency;
    wait (rst_n);
    while ((rres_block < blocks || coeff_block < blocks) && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    top_latency = 0;
    bottom_latency = 0;
    for (int b = 0; b < ISOLATED_BLOCKS; b++) begin
      if (block_lines[block_cb[b]][6]) begin
        bottom_latency = cr_rres[b] - cr_take[b];
      end else begin
        top_latency = cr_rres[b] - cr_take[b];
      end
    end
    $display("FIGURE transform_blocks %0d", blocks);
    $display("FIGURE transform_first_coeff_latency %0d", first_coeff[0] - first_take[0]);
    $display("FIGURE transform_first_rres_latency %0d", first_rres[0] - first_take[0]);
    $display("FIGURE transform_cr_rres_latency_top %0d", top_latency);
    $display("FIGURE transform_cr_rres_latency_bottom %0d", bottom_latency);
    $display("FIGURE transform_block_cycles %0.1f",
             real'(first_take[SUSTAINED_END-1] - first_take[ISOLATED_BLOCKS]) / real'(SUSTAINED_END - 1 - ISOLATED_BLOCKS));
    if (cycle >= TIMEOUT_CYCLES) begin
      $display("BENCH FAIL: timeout with %0d coefficient and %0d inverse blocks of %0d", coeff_block, rres_block, blocks);
    end else if (errors != 0) begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end else begin
      $display("BENCH PASS: %0d blocks, %0d cycles", blocks, cycle);
    end
    $finish;
  end

endmodule
