`timescale 1ns/1ps

module cclm_lane_tb;
  import cclm_pkg::*;

  localparam int LUMA_MAX = 16384;
  localparam int CHROMA_MAX = 8192;
  localparam int BLOCK_MAX = 128;
  localparam int LINE_ENTRIES = 2048;
  localparam int RESET_CYCLES = 16;

  // spine delays between the dispatcher or collector and the lane pins, so that every credit
  // loop takes eight cycles when the lane spends two of them
  localparam int IN_CREDIT_DELAY = 5;
  localparam int OUT_ARRIVAL_DELAY = 3;
  localparam int OUT_CREDIT_DELAY = 3;
  localparam int ABOVE_ARRIVAL_DELAY = 3;
  localparam int ABOVE_CREDIT_DELAY = 3;
  localparam int ABOVE_READ_DELAY = 4;
  localparam int FIRST_BLOCK_DELAY = 250;

  localparam int COEFF = 0;
  localparam int RECON = 1;
  localparam int RESULT = 2;

  // clock
  real period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // design
  logic                   rst_n;
  logic [3:0]             scan_out;
  logic [LUMA_W-1:0]      luma_in_data;
  logic                   luma_in_first;
  logic                   luma_in_last;
  logic                   luma_in_valid;
  logic [INFO_W-1:0]      luma_in_info;
  logic                   luma_in_credit;
  logic [CHROMA_W-1:0]    chroma_in_data;
  logic                   chroma_in_first;
  logic                   chroma_in_last;
  logic                   chroma_in_valid;
  logic                   chroma_in_credit;
  logic [COEFF_W-1:0]     coeff_out_data;
  logic                   coeff_out_first;
  logic                   coeff_out_last;
  logic                   coeff_out_valid;
  logic                   coeff_out_credit;
  logic [RECON_W-1:0]     recon_out_data;
  logic                   recon_out_first;
  logic                   recon_out_last;
  logic                   recon_out_valid;
  logic                   recon_out_credit;
  logic [RESULT_W-1:0]    result_out_data;
  logic                   result_out_first;
  logic                   result_out_valid;
  logic                   result_out_credit;
  logic                   above_req_valid;
  logic                   above_req_write;
  logic [LINE_ADDR_W-1:0] above_req_addr;
  logic [LINE_DATA_W-1:0] above_req_data;
  logic                   above_req_credit;
  logic                   above_rsp_valid;
  logic [LINE_DATA_W-1:0] above_rsp_data;
  logic                   above_rsp_poison;

  cclm_lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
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
    .above_rsp_poison  (above_rsp_poison)
  );

  // case files
  string case_name;
  string test;
  logic [83:0]  luma_beats [LUMA_MAX];
  logic [83:0]  chroma_beats [CHROMA_MAX];
  logic [131:0] coeff_beats [CHROMA_MAX];
  logic [83:0]  recon_beats [CHROMA_MAX];
  logic [35:0]  result_words [BLOCK_MAX];
  logic [23:0]  infos [BLOCK_MAX];
  logic [31:0]  line_init [LINE_ENTRIES];
  logic [31:0]  line_final [LINE_ENTRIES];
  logic [3:0]   line_poison [LINE_ENTRIES];
  logic [31:0]  meta [9];
  int luma_total;
  int chroma_total;
  int block_total;
  int expected_total [3];
  int read_total;
  int read_addr [BLOCK_MAX * 8];
  int read_block [BLOCK_MAX * 8];
  int write_total;
  int write_block [BLOCK_MAX * 16];

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 9; i++)
      meta[i] = '1;
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "luma.hex"}, luma_beats);
    $readmemh({folder, "chroma.hex"}, chroma_beats);
    $readmemh({folder, "coeff.hex"}, coeff_beats);
    $readmemh({folder, "recon.hex"}, recon_beats);
    $readmemh({folder, "result.hex"}, result_words);
    $readmemh({folder, "info.hex"}, infos);
    $readmemh({folder, "line_init.hex"}, line_init);
    $readmemh({folder, "line_final.hex"}, line_final);
    $readmemh({folder, "line_poison.hex"}, line_poison);
    luma_total = int'(meta[0]);
    chroma_total = int'(meta[1]);
    expected_total[COEFF] = int'(meta[2]);
    expected_total[RECON] = int'(meta[3]);
    expected_total[RESULT] = int'(meta[4]);
    block_total = int'(meta[5]);
    if (block_total < 1 || block_total > BLOCK_MAX || luma_total != 128 * block_total || chroma_total != 64 * block_total
        || expected_total[COEFF] != 64 * block_total || expected_total[RECON] != 64 * block_total
        || expected_total[RESULT] != block_total || luma_total > LUMA_MAX || chroma_total > CHROMA_MAX)
      fail($sformatf("case %s: meta.hex counts do not fit this bench", case_name));
    plan_requests();
    $display("case %s: %0d blocks, lane %0d, first CTU row %0d, %0d above-line reads and %0d writes", case_name, block_total,
             meta[7], meta[8], read_total, write_total);
  endtask

  // above-line reads and writes in the order the lane must make them
  function automatic int read_count(logic avail_left, logic avail_top_right);
    case ({avail_left, avail_top_right})
      2'b11: return 4;
      2'b10: return 6;
      2'b01: return 8;
      default: return 4;
    endcase
  endfunction

  function automatic int read_position(logic avail_left, logic avail_top_right, int index);
    int both [4] = '{4, 12, 20, 28};
    int left [6] = '{2, 4, 6, 10, 12, 14};
    int right [8] = '{2, 4, 6, 10, 12, 14, 20, 28};
    int alone [4] = '{2, 6, 10, 14};
    case ({avail_left, avail_top_right})
      2'b11: return both[index];
      2'b10: return left[index];
      2'b01: return right[index];
      default: return alone[index];
    endcase
  endfunction

  task automatic plan_requests();
    read_total = 0;
    write_total = 0;
    for (int b = 0; b < block_total; b++) begin
      if (infos[b][13]) begin
        for (int i = 0; i < read_count(infos[b][9], infos[b][11]); i++) begin
          read_addr[read_total] = line_base(b) + read_position(infos[b][9], infos[b][11], i);
          read_block[read_total] = b;
          read_total++;
        end
      end
      if (infos[b][14]) begin
        for (int i = 0; i < 16; i++) begin
          write_block[write_total] = b;
          write_total++;
        end
      end
    end
  endtask

  // random numbers
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic logic [127:0] junk();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // verdict
  int cycle = 0;

  task automatic fail(string message);
    $display("error at cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;

    // $finish ends the run only after this time step, so the caller must not go on to print a verdict
    wait (0);
  endtask

  // run settings
  int luma_offer_percent;
  int chroma_offer_percent;
  int above_take_percent;
  int above_extra_delay;
  bit first_block_delay;
  bit random_outputs;
  bit long_outputs;
  int coeff_pop_period;
  int reset_length;

  // bench state, cleared by every reset
  int luma_sent;
  int chroma_sent;
  int luma_credits;
  int chroma_credits;
  logic [IN_CREDIT_DELAY-1:0] luma_return;
  logic [IN_CREDIT_DELAY-1:0] chroma_return;

  int received [3];
  int queued [3];
  int queue_arrival [3][32];
  int queue_head [3];
  int credits_out [3];
  logic [OUT_CREDIT_DELAY-1:0] credit_line [3];
  int pop_percent [3];
  int stall_left [3];
  bit stalled [3];
  int hold_next;
  int hold_left;

  logic [31:0] line [LINE_ENTRIES];
  int above_requests;
  int above_queued;
  int above_head;
  int above_credits_out;
  logic [ABOVE_CREDIT_DELAY-1:0] above_credit_line;
  bit   above_write_queue [32];
  int   above_addr_queue [32];
  logic [31:0] above_data_queue [32];
  int   above_arrival_queue [32];
  int   response_due [64];
  logic [31:0] response_data [64];
  bit   response_poison [64];
  int   response_head;
  int   response_count;
  int   response_last_due;
  int   writes_done [BLOCK_MAX];
  int   reads_seen;
  int   reads_taken;
  int   writes_seen;
  int   writes_performed;

  bit judging = 1'b0;
  bit leaving_reset = 1'b0;
  bit in_reset;
  int reset_age;
  int result_cycle [BLOCK_MAX];
  int chroma_run;
  int chroma_run_best;

  task automatic clear_state();
    luma_sent = 0;
    chroma_sent = 0;
    luma_credits = LUMA_CREDITS;
    chroma_credits = CHROMA_CREDITS;
    luma_return = '0;
    chroma_return = '0;
    for (int s = 0; s < 3; s++) begin
      received[s] = 0;
      queued[s] = 0;
      queue_head[s] = 0;
      credits_out[s] = 0;
      credit_line[s] = '0;
      pop_percent[s] = 100;
      stall_left[s] = 0;
      stalled[s] = 1'b0;
      for (int i = 0; i < 32; i++)
        queue_arrival[s][i] = 0;
    end
    for (int i = 0; i < LINE_ENTRIES; i++)
      line[i] = line_init[i];
    above_requests = 0;
    above_queued = 0;
    above_head = 0;
    above_credits_out = 0;
    above_credit_line = '0;
    for (int i = 0; i < 32; i++) begin
      above_write_queue[i] = 1'b0;
      above_addr_queue[i] = 0;
      above_data_queue[i] = '0;
      above_arrival_queue[i] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      response_due[i] = 0;
      response_data[i] = '0;
      response_poison[i] = 1'b0;
    end
    response_head = 0;
    response_count = 0;
    response_last_due = 0;
    for (int b = 0; b < BLOCK_MAX; b++) begin
      writes_done[b] = 0;
      result_cycle[b] = 0;
    end
    reads_seen = 0;
    reads_taken = 0;
    writes_seen = 0;
    writes_performed = 0;
    chroma_run = 0;
    hold_next = 0;
    hold_left = 0;
  endtask

  // expected beats, with the flag digit above the data as in the case files
  function automatic logic [131:0] expected_beat(int stream, int index);
    case (stream)
      COEFF: return coeff_beats[index];
      RECON: return {48'd0, recon_beats[index]};
      default: return {96'd0, result_words[index]};
    endcase
  endfunction

  function automatic string stream_name(int stream);
    case (stream)
      COEFF: return "coeff";
      RECON: return "recon";
      default: return "result";
    endcase
  endfunction

  function automatic int block_of(int stream, int index);
    return stream == RESULT ? index : index / 64;
  endfunction

  // above-line writes performed, by block
  function automatic bit writes_line(int block);
    return infos[block][14];
  endfunction

  function automatic int line_base(int block);
    return 64 * int'(infos[block][8:4]) + 16 * int'({infos[block][2], infos[block][0]});
  endfunction

  task automatic count_write();
    writes_done[write_block[writes_performed]]++;
    writes_performed++;
  endtask

  // requests checked against the planned order as they leave the lane
  task automatic check_request(bit write, int address, logic [31:0] data);
    int block;
    if (write) begin
      if (writes_seen >= write_total)
        fail($sformatf("above-line write %0d to %0d is beyond the %0d writes of the case", writes_seen, address, write_total));
      block = write_block[writes_seen];
      if (address != line_base(block) + writes_seen % 16 || data !== line_final[address])
        fail($sformatf("above-line write %0d (block %0d, entry %0d): expected %h at %0d, seen %h at %0d", writes_seen, block,
                       writes_seen % 16, line_final[line_base(block) + writes_seen % 16], line_base(block) + writes_seen % 16,
                       data, address));
      writes_seen++;
    end else begin
      if (reads_seen >= read_total)
        fail($sformatf("above-line read %0d of %0d is beyond the %0d reads of the case", reads_seen, address, read_total));
      block = read_block[reads_seen];
      if (address != read_addr[reads_seen] || data !== {infos[block][17:16], 30'd0})
        fail($sformatf("above-line read %0d (block %0d): expected address %0d with data %h, seen %0d with %h", reads_seen, block,
                       read_addr[reads_seen], {infos[block][17:16], 30'd0}, address, data));
      reads_seen++;
    end
  endtask

  // one output beat seen at the lane pins
  task automatic take_output(int stream, logic [131:0] seen);
    int index;
    int block;
    logic [131:0] expected;
    index = received[stream];
    if (index >= expected_total[stream])
      fail($sformatf("%s beat %0d is beyond the %0d of the case: %h", stream_name(stream), index, expected_total[stream], seen));
    if (queued[stream] + credits_out[stream] >= OUT_CREDITS)
      fail($sformatf("%s beat %0d sent without credit (%0d in the queue, %0d credits on the way)",
                     stream_name(stream), index, queued[stream], credits_out[stream]));
    expected = expected_beat(stream, index);
    block = block_of(stream, index);
    if (seen !== expected)
      fail($sformatf("%s beat %0d (block %0d, beat %0d of it): expected %h, seen %h", stream_name(stream), index, block,
                     stream == RESULT ? 0 : index % 64, expected, seen));
    if (stream == RESULT) begin
      if (writes_line(block) && writes_done[block] < 16)
        fail($sformatf("result of block %0d sent with %0d of its 16 above-line writes performed", block, writes_done[block]));
      if (above_queued + above_credits_out > 0)
        fail($sformatf("result of block %0d sent with %0d above-line credits still out", block, above_queued + above_credits_out));
      result_cycle[block] = cycle;
    end
    queue_arrival[stream][(queue_head[stream] + queued[stream]) % 32] = cycle + OUT_ARRIVAL_DELAY;
    queued[stream]++;
    received[stream]++;
    last_progress = cycle;
  endtask

  // Coefficient holds at a picture change: the queue stops freeing entries once the beats before a hold
  // position are in, so that the lane keeps the first beat of the last block of a picture, and then that of the
  // first block of the next, while the blocks after them are scored.
  localparam int HOLD_CYCLES = 1500;
  int hold_at [8];
  int hold_total;

  task automatic plan_holds();
    hold_total = 0;
    if (test != "pictures")
      return;
    for (int b = 1; b < block_total && hold_total < 7; b++) begin
      if (coeff_beats[64 * b][129]) begin
        hold_at[hold_total] = 64 * b - 72;
        hold_at[hold_total + 1] = 64 * b - 8;
        hold_total += 2;
      end
    end
  endtask

  // collector side: which queues free an entry this cycle
  function automatic bit may_pop(int stream);
    if (stream == COEFF && hold_next < hold_total && received[COEFF] >= hold_at[hold_next]) begin
      hold_next++;
      hold_left = HOLD_CYCLES;
    end
    if (stream == COEFF && hold_left > 0) begin
      hold_left--;
      return 1'b0;
    end
    if (stream == COEFF && coeff_pop_period > 0)
      return cycle % coeff_pop_period == 0;
    if (long_outputs) begin
      if (stall_left[stream] == 0) begin
        stalled[stream] = !stalled[stream];
        stall_left[stream] = stalled[stream] ? 200 + int'(next_random() % 1000) : 50 + int'(next_random() % 600);
      end
      stall_left[stream]--;
      return !stalled[stream];
    end
    if (random_outputs) begin
      if (cycle % 256 == 0) begin
        case (next_random() % 5)
          0: pop_percent[stream] = 5;
          1: pop_percent[stream] = 25;
          2: pop_percent[stream] = 50;
          3: pop_percent[stream] = 75;
          default: pop_percent[stream] = 100;
        endcase
      end
      return chance(pop_percent[stream]);
    end
    return 1'b1;
  endfunction

  // lane outputs, as the spine captures them
  task automatic sample_outputs();
    if (!judging)
      return;

    // in reset too, since the valids are low there
    if (!coeff_out_valid && (coeff_out_first || coeff_out_last) || !recon_out_valid && (recon_out_first || recon_out_last)
        || !result_out_valid && result_out_first)
      fail($sformatf("lane drives a first or last flag without its valid (in reset %0d, %0d cycles)", in_reset, reset_age));

    if (in_reset && reset_age >= 1) begin
      if (coeff_out_valid || recon_out_valid || result_out_valid || above_req_valid || luma_in_credit || chroma_in_credit)
        fail($sformatf("lane drives a valid or credit %0d cycles after its reset pin fell", reset_age + 1));
      return;
    end

    if (coeff_out_valid)
      take_output(COEFF, {2'b00, coeff_out_first, coeff_out_last, coeff_out_data});
    if (recon_out_valid)
      take_output(RECON, {50'd0, recon_out_first, recon_out_last, recon_out_data});
    if (result_out_valid)
      take_output(RESULT, {98'd0, result_out_first, 1'b0, result_out_data});

    if (luma_return[IN_CREDIT_DELAY-1])
      luma_credits++;
    if (chroma_return[IN_CREDIT_DELAY-1])
      chroma_credits++;
    luma_return = {luma_return[IN_CREDIT_DELAY-2:0], luma_in_credit};
    chroma_return = {chroma_return[IN_CREDIT_DELAY-2:0], chroma_in_credit};
    if (luma_credits > LUMA_CREDITS)
      fail("lane returned more luma credits than beats it was sent");
    if (chroma_credits > CHROMA_CREDITS)
      fail("lane returned more chroma credits than beats it was sent");

    if (above_req_valid) begin
      if (above_queued + above_credits_out >= ABOVE_CREDITS)
        fail($sformatf("above-line request %0d sent without credit", above_requests));
      check_request(above_req_write, int'(above_req_addr), above_req_data);
      above_write_queue[(above_head + above_queued) % 32] = above_req_write;
      above_addr_queue[(above_head + above_queued) % 32] = int'(above_req_addr);
      above_data_queue[(above_head + above_queued) % 32] = above_req_data;
      above_arrival_queue[(above_head + above_queued) % 32] = cycle + ABOVE_ARRIVAL_DELAY;
      above_queued++;
      above_requests++;
    end
  endtask

  // spine side: credits, beats and responses for the next clock edge
  task automatic drive_inputs();
    bit pop;
    bit send;
    int address;

    for (int s = 0; s < 3; s++) begin
      if (credit_line[s][OUT_CREDIT_DELAY-1])
        credits_out[s]--;
      pop = 1'b0;
      if (may_pop(s) && queued[s] > 0 && queue_arrival[s][queue_head[s]] <= cycle) begin
        pop = 1'b1;
        queue_head[s] = (queue_head[s] + 1) % 32;
        queued[s]--;
        credits_out[s]++;
      end
      credit_line[s] = {credit_line[s][OUT_CREDIT_DELAY-2:0], pop};
    end
    coeff_out_credit = credit_line[COEFF][OUT_CREDIT_DELAY-1];
    recon_out_credit = credit_line[RECON][OUT_CREDIT_DELAY-1];
    result_out_credit = credit_line[RESULT][OUT_CREDIT_DELAY-1];

    // above-line memory
    if (above_credit_line[ABOVE_CREDIT_DELAY-1])
      above_credits_out--;
    pop = 1'b0;
    if (above_queued > 0 && above_arrival_queue[above_head] <= cycle && chance(above_take_percent)) begin
      pop = 1'b1;
      address = above_addr_queue[above_head];
      if (above_write_queue[above_head]) begin
        line[address] = above_data_queue[above_head];
        count_write();
      end else begin
        if (response_count >= 64)
          fail("too many above-line reads outstanding");
        if (first_block_delay && read_block[reads_taken] == 0)
          response_last_due = cycle + ABOVE_READ_DELAY + FIRST_BLOCK_DELAY;
        else
          response_last_due = cycle + ABOVE_READ_DELAY + int'(next_random() % (above_extra_delay + 1));
        reads_taken++;
        if (response_count > 0 && response_last_due <= response_due[(response_head + response_count - 1) % 64])
          response_last_due = response_due[(response_head + response_count - 1) % 64] + 1;
        response_due[(response_head + response_count) % 64] = response_last_due;
        response_data[(response_head + response_count) % 64] = line[address];
        response_poison[(response_head + response_count) % 64] = line_poison[address][0]
            || line[address][31:30] != above_data_queue[above_head][31:30] - 2'd1;
        response_count++;
      end
      above_head = (above_head + 1) % 32;
      above_queued--;
      above_credits_out++;
    end
    above_credit_line = {above_credit_line[ABOVE_CREDIT_DELAY-2:0], pop};
    above_req_credit = above_credit_line[ABOVE_CREDIT_DELAY-1];
    if (response_count > 0 && response_due[response_head] <= cycle) begin
      above_rsp_valid = 1'b1;
      above_rsp_data = response_data[response_head];
      above_rsp_poison = response_poison[response_head];
      response_head = (response_head + 1) % 64;
      response_count--;
    end else begin
      above_rsp_valid = 1'b0;
      above_rsp_data = next_random();
      above_rsp_poison = next_random() % 2 == 1;
    end

    // luma with its block descriptor on the first beat of each block
    send = luma_sent < luma_total && luma_credits > 0 && chance(luma_offer_percent);
    if (send) begin
      luma_in_valid = 1'b1;
      {luma_in_first, luma_in_last} = luma_beats[luma_sent][81:80];
      luma_in_data = luma_beats[luma_sent][79:0];
      luma_in_info = luma_sent % 128 == 0 ? infos[luma_sent / 128] : INFO_W'(next_random());
      luma_sent++;
      luma_credits--;
      last_progress = cycle;
    end else begin
      luma_in_valid = 1'b0;
      {luma_in_first, luma_in_last} = 2'(next_random());
      luma_in_data = LUMA_W'(junk());
      luma_in_info = INFO_W'(next_random());
    end

    send = chroma_sent < chroma_total && chroma_credits > 0 && chance(chroma_offer_percent);
    if (send) begin
      chroma_in_valid = 1'b1;
      {chroma_in_first, chroma_in_last} = chroma_beats[chroma_sent][81:80];
      chroma_in_data = chroma_beats[chroma_sent][79:0];
      chroma_sent++;
      chroma_credits--;
      chroma_run++;
      if (chroma_run > chroma_run_best)
        chroma_run_best = chroma_run;
      last_progress = cycle;
    end else begin
      chroma_in_valid = 1'b0;
      {chroma_in_first, chroma_in_last} = 2'(next_random());
      chroma_in_data = CHROMA_W'(junk());
      chroma_run = 0;
    end
  endtask

  task automatic drive_idle();
    luma_in_valid = 1'b0;
    {luma_in_first, luma_in_last} = 2'(next_random());
    luma_in_data = LUMA_W'(junk());
    luma_in_info = INFO_W'(next_random());
    chroma_in_valid = 1'b0;
    {chroma_in_first, chroma_in_last} = 2'(next_random());
    chroma_in_data = CHROMA_W'(junk());
    coeff_out_credit = 1'b0;
    recon_out_credit = 1'b0;
    result_out_credit = 1'b0;
    above_req_credit = 1'b0;
    above_rsp_valid = 1'b0;
    above_rsp_data = next_random();
    above_rsp_poison = 1'b0;
  endtask

  // watchdog
  int cycle_limit = 1000000;
  int last_progress = 0;

  event cycle_done;

  always @(negedge clk) begin
    cycle_work();
    -> cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic cycle_work();
    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: no verdict after %0d cycles", cycle_limit));
    if (cycle - last_progress > 20000)
      fail($sformatf("watchdog: no beat in or out for 20000 cycles (luma %0d/%0d, chroma %0d/%0d, coeff %0d, recon %0d, result %0d)",
                     luma_sent, luma_total, chroma_sent, chroma_total, received[COEFF], received[RECON], received[RESULT]));
    sample_outputs();
    if (leaving_reset) begin
      in_reset = 1'b0;
      leaving_reset = 1'b0;
    end
    if (in_reset) begin
      reset_age++;
      drive_idle();
    end else begin
      drive_inputs();
    end
  endtask

  // core reset, and the lane's first cycle out of reset
  task automatic core_reset();
    step();
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_age = 0;
    drive_idle();
    repeat (reset_length)
      step();
    rst_n = 1'b1;
    clear_state();

    // the lane registers rst_n at its port, so its logic leaves reset one cycle after the pin
    leaving_reset = 1'b1;
    step();
  endtask

  function automatic bit case_done();
    return luma_sent == luma_total && chroma_sent == chroma_total && received[COEFF] == expected_total[COEFF]
           && received[RECON] == expected_total[RECON] && received[RESULT] == expected_total[RESULT];
  endfunction

  function automatic int position(int kind);
    case (kind)
      0: return luma_sent;
      1: return chroma_sent;
      2: return received[COEFF];
      3: return received[RECON];
      4: return received[RESULT];
      default: return above_requests;
    endcase
  endfunction

  // reset positions: kind (0 luma sent, 1 chroma sent, 2 coeff, 3 recon, 4 result, 5 above-line requests), count,
  // and cycles from there to the reset
  localparam int RESET_MAX = 32;
  int reset_kind [RESET_MAX];
  int reset_count [RESET_MAX];
  int reset_delay [RESET_MAX];
  int reset_total;

  task automatic plan_resets();
    int kinds [12];
    int counts [12];
    reset_delay = '{default: 0};
    if (test == "reset_short") begin

      // Resets of two cycles, the lane pipelines' share of the minimum core reset, are swept one cycle apart
      // over the cycles after coefficient beat 40 in which the second block's fits are in flight.
      // The first block after each reset waits FIRST_BLOCK_DELAY cycles for its above-line reads, so it is
      // scored only after its own fits unless a fit from before the reset is taken for one.
      reset_total = 20;
      for (int r = 0; r < reset_total; r++) begin
        reset_kind[r] = 2;
        reset_count[r] = 40;
        reset_delay[r] = 26 + r;
      end
      return;
    end
    if (test == "reset") begin
      kinds = '{0, 0, 0, 1, 0, 1, 5, 0, 0, 0, 0, 0};
      counts = '{1, 2, 127, 64, 128, 65, 3, 129, 255, 0, 0, 0};
      reset_total = 8;
    end else if (test == "reset_out") begin
      kinds = '{2, 2, 3, 4, 2, 3, 3, 5, 4, 0, 0, 0};
      counts = '{1, 63, 1, 1, 64, 100, 128, 40, 3, 0, 0, 0};
      reset_total = 9;
    end else begin
      kinds = '{default: 0};
      counts = '{default: 0};
      reset_total = 0;
    end
    for (int r = 0; r < 12; r++) begin
      reset_kind[r] = kinds[r];
      reset_count[r] = counts[r];
    end
  endtask

  // main sequence
  initial begin
    int seed;
    int first_measured;
    real pair_cycles;

    in_reset = 1'b1;
    reset_age = 0;
    chroma_run_best = 0;
    rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "lane_row";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0)
      random_state = 1;
    drive_idle();
    load_case();
    clear_state();
    plan_resets();
    plan_holds();

    luma_offer_percent = 100;
    chroma_offer_percent = 100;
    above_take_percent = 100;
    above_extra_delay = 0;
    first_block_delay = 1'b0;
    random_outputs = 1'b0;
    long_outputs = 1'b0;
    coeff_pop_period = 0;
    reset_length = RESET_CYCLES;
    case (test)
      "workload", "row0": ;
      "reset_short": begin
        reset_length = 2;
        first_block_delay = 1'b1;
      end
      "stalls", "poison", "reset_out": begin
        luma_offer_percent = 70;
        chroma_offer_percent = 60;
        above_take_percent = 40;
        above_extra_delay = 8;
        random_outputs = 1'b1;
      end

      // The above line takes a request in 3% of cycles, so the reconstruction of a block with above-line writes
      // starts late and the inverse transform's output waits for it. The coefficient queue frees an entry in
      // every fourth cycle, which leaves gaps in the transform's reads of its second transpose memory.
      "pictures": begin
        luma_offer_percent = 70;
        chroma_offer_percent = 60;
        above_take_percent = 3;
        above_extra_delay = 8;
        coeff_pop_period = 4;
      end
      "long_stalls": long_outputs = 1'b1;
      "chroma_rate": luma_offer_percent = 30;
      "reset": begin
        luma_offer_percent = 90;
        above_take_percent = 70;
        above_extra_delay = 3;
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    cycle_limit = 20000 + block_total * (random_outputs || long_outputs ? 3000 : 1500) + reset_total * 3000
                  + hold_total * HOLD_CYCLES;
    $display("test %s, case %s, seed %0d, clk period %.3f ns", test, case_name, seed, period_ns);

    core_reset();
    judging = 1'b1;

    // resets in mid-traffic, each followed by the whole case again
    for (int r = 0; r < reset_total; r++) begin
      while (position(reset_kind[r]) < reset_count[r]) begin
        step();
        if (case_done())
          fail($sformatf("case ended before reset position %0d", r));
      end
      repeat (reset_delay[r])
        step();
      $display("core reset at %0d of kind %0d and %0d cycles on, cycle %0d", reset_count[r], reset_kind[r], reset_delay[r],
               cycle);
      core_reset();
    end

    while (!case_done())
      step();

    // nothing more may come out
    repeat (400)
      step();
    if (luma_credits != LUMA_CREDITS || chroma_credits != CHROMA_CREDITS)
      fail($sformatf("input credits not all returned: luma %0d, chroma %0d", luma_credits, chroma_credits));
    if (above_queued != 0 || response_count != 0)
      fail("above-line requests still pending at the end");
    if (reads_seen != read_total || writes_seen != write_total)
      fail($sformatf("above-line requests: %0d of %0d reads and %0d of %0d writes", reads_seen, read_total, writes_seen, write_total));
    for (int a = 0; a < LINE_ENTRIES; a++)
      if (line[a] !== line_final[a])
        fail($sformatf("above line %0d at the end: expected %h, seen %h", a, line_final[a], line[a]));
    $display("checked %0d coeff, %0d recon and %0d result beats and %0d above-line entries, %0d above-line requests",
             received[COEFF], received[RECON], received[RESULT], LINE_ENTRIES, above_requests);

    if (test == "chroma_rate") begin
      $display("longest run of chroma beats on consecutive cycles: %0d", chroma_run_best);
      if (chroma_run_best < 64)
        fail($sformatf("chroma never ran a whole block at one beat per cycle (longest run %0d)", chroma_run_best));
    end
    if (test == "workload") begin
      first_measured = block_total > 12 ? 4 : 1;
      pair_cycles = real'(result_cycle[block_total - 1] - result_cycle[first_measured]) / real'(block_total - 1 - first_measured);
      $display("results %0d to %0d in cycles %0d to %0d", first_measured, block_total - 1, result_cycle[first_measured],
               result_cycle[block_total - 1]);
      $display("FIGURE pair_cycles %.1f", pair_cycles);
      if (pair_cycles < 597.0 || pair_cycles > 614.0)
        fail($sformatf("the lane takes %.1f cycles per pair, outside the 597 to 614 that the specification derives",
                       pair_cycles));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
