`timescale 1ns/1ps

module sefton_cclm_tb;

  localparam int LUMA_MAX = 65536;
  localparam int BEAT_MAX = 32768;
  localparam int BLOCK_MAX = 512;
  localparam int PICTURE_MAX = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;

  localparam int COEFF = 0;
  localparam int RECON = 1;
  localparam int RESULT = 2;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] WIDTH = 12'h010;
  localparam logic [11:0] HEIGHT = 12'h014;
  localparam logic [11:0] QP = 12'h018;
  localparam logic [11:0] BLOCKS = 12'h020;
  localparam logic [11:0] PICTURES = 12'h024;
  localparam logic [11:0] ECC_CORRECTED = 12'h028;
  localparam logic [11:0] ECC_UNCORRECTED = 12'h02C;
  localparam logic [11:0] ECC_FIRST = 12'h030;
  localparam logic [11:0] FRAMING_ERRORS = 12'h034;
  localparam logic [11:0] ORDER_ERRORS = 12'h038;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks, with aclk at half the rate and its rising edges on those of clk
  real period_ns;
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // design
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [79:0]  luma_in_data;
  logic         luma_in_first;
  logic         luma_in_last;
  logic         luma_in_valid;
  logic         luma_in_ready;
  logic [79:0]  chroma_in_data;
  logic         chroma_in_first;
  logic         chroma_in_last;
  logic         chroma_in_valid;
  logic         chroma_in_ready;
  logic [127:0] coeff_out_data;
  logic         coeff_out_first;
  logic         coeff_out_last;
  logic         coeff_out_valid;
  logic         coeff_out_ready;
  logic [79:0]  recon_out_data;
  logic         recon_out_first;
  logic         recon_out_last;
  logic         recon_out_valid;
  logic         recon_out_ready;
  logic [31:0]  result_out_data;
  logic         result_out_first;
  logic         result_out_valid;
  logic         result_out_ready;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [5:0]   scan_out;

  sefton_cclm dut (
    .clk              (clk),
    .aclk             (aclk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .luma_in_data     (luma_in_data),
    .luma_in_first    (luma_in_first),
    .luma_in_last     (luma_in_last),
    .luma_in_valid    (luma_in_valid),
    .luma_in_ready    (luma_in_ready),
    .chroma_in_data   (chroma_in_data),
    .chroma_in_first  (chroma_in_first),
    .chroma_in_last   (chroma_in_last),
    .chroma_in_valid  (chroma_in_valid),
    .chroma_in_ready  (chroma_in_ready),
    .coeff_out_data   (coeff_out_data),
    .coeff_out_first  (coeff_out_first),
    .coeff_out_last   (coeff_out_last),
    .coeff_out_valid  (coeff_out_valid),
    .coeff_out_ready  (coeff_out_ready),
    .recon_out_data   (recon_out_data),
    .recon_out_first  (recon_out_first),
    .recon_out_last   (recon_out_last),
    .recon_out_valid  (recon_out_valid),
    .recon_out_ready  (recon_out_ready),
    .result_out_data  (result_out_data),
    .result_out_first (result_out_first),
    .result_out_valid (result_out_valid),
    .result_out_ready (result_out_ready),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .scan_en          (1'b0),
    .scan_in          (6'd0),
    .scan_out         (scan_out)
  );

  // case files
  string case_name;
  string test;
  logic [83:0]  luma_beats [LUMA_MAX];
  logic [83:0]  chroma_beats [BEAT_MAX];
  logic [131:0] coeff_beats [BEAT_MAX];
  logic [83:0]  recon_beats [BEAT_MAX];
  logic [35:0]  result_words [BLOCK_MAX];
  logic [23:0]  pictures [PICTURE_MAX];
  logic [31:0]  meta [9];
  int luma_total;
  int chroma_total;
  int block_total;
  int picture_total;
  int expected_total [3];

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
    $readmemh({folder, "pictures.hex"}, pictures);
    luma_total = int'(meta[0]);
    chroma_total = int'(meta[1]);
    expected_total[COEFF] = int'(meta[2]);
    expected_total[RECON] = int'(meta[3]);
    expected_total[RESULT] = int'(meta[4]);
    block_total = int'(meta[5]);
    picture_total = int'(meta[6]);
    if (block_total < 1 || block_total > BLOCK_MAX || picture_total < 1 || picture_total > PICTURE_MAX
        || luma_total != 128 * block_total || chroma_total != 64 * block_total || expected_total[COEFF] != 64 * block_total
        || expected_total[RECON] != 64 * block_total || expected_total[RESULT] != block_total || luma_total > LUMA_MAX)
      fail($sformatf("case %s: meta.hex counts do not fit this bench", case_name));
    $display("case %s: %0d blocks in %0d pictures", case_name, block_total, picture_total);
  endtask

  function automatic logic [31:0] picture_width(int picture);
    return 32'(pictures[picture][22:16]);
  endfunction

  function automatic logic [31:0] picture_height(int picture);
    return 32'(pictures[picture][15:8]);
  endfunction

  function automatic logic [31:0] picture_qp(int picture);
    return 32'(pictures[picture][5:0]);
  endfunction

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

  // lane and picture of each result, in dispatch order
  int result_lane [BLOCK_MAX];
  int result_picture [BLOCK_MAX];
  bit result_whole_ctu [BLOCK_MAX];
  int result_cycle [BLOCK_MAX];
  bit lanes_known;

  // places in the order where a picture's first block comes while blocks of the previous picture remain, and the
  // block that the sources send there
  int join_place [PICTURE_MAX + 1];
  int picture_last [PICTURE_MAX + 1];
  int held_block [PICTURE_MAX];
  int held_total;

  // the order is planned with one more picture of a single block, which marks where a next picture could join
  function automatic int plan_width(int picture);
    return picture < picture_total ? int'(picture_width(picture)) : 1;
  endfunction

  function automatic int plan_height(int picture);
    return picture < picture_total ? int'(picture_height(picture)) : 1;
  endfunction

  // A case with a deferred picture leaves lanes_known clear, because the order differs from that picture's join place
  // on, but the join places up to it stand.
  task automatic plan_lanes();
    int row_start [256];
    int row_picture [256];
    int row_index [256];
    int picture_end [PICTURE_MAX + 1];
    int rows;
    int lane_end [4];
    int previous;
    int last_step;
    int columns;
    int count;
    int column;
    int bx;
    int by;
    rows = 0;
    previous = -1;
    last_step = 0;
    count = 0;
    lane_end = '{0, 0, 0, 0};
    for (int p = 0; p <= picture_total; p++) begin
      columns = (plan_width(p) * 32 + 127) / 128;
      picture_end[p] = 0;
      join_place[p] = -1;
      picture_last[p] = -1;
      for (int r = 0; r < (plan_height(p) * 32 + 127) / 128; r++) begin
        row_start[rows] = previous < 0 ? 0 : previous + 2;
        if (lane_end[r % 4] > row_start[rows])
          row_start[rows] = lane_end[r % 4];

        // at most two pictures in the schedule
        if (r == 0 && p >= 2 && picture_end[p - 2] > row_start[rows])
          row_start[rows] = picture_end[p - 2];
        if (row_start[rows] + columns > picture_end[p])
          picture_end[p] = row_start[rows] + columns;
        row_picture[rows] = p;
        row_index[rows] = r;
        lane_end[r % 4] = row_start[rows] + columns;
        previous = row_start[rows];
        if (row_start[rows] + columns > last_step)
          last_step = row_start[rows] + columns;
        rows++;
      end
    end
    for (int s = 0; s < last_step; s++) begin
      for (int k = 0; k < 16; k++) begin
        for (int g = 0; g < rows; g++) begin
          columns = (plan_width(row_picture[g]) * 32 + 127) / 128;
          if (s >= row_start[g] && s < row_start[g] + columns) begin
            column = s - row_start[g];
            bx = (k & 1) | ((k >> 2) & 1) << 1;
            by = ((k >> 1) & 1) | ((k >> 3) & 1) << 1;
            if (128 * column + 32 * bx < plan_width(row_picture[g]) * 32
                && 128 * row_index[g] + 32 * by < plan_height(row_picture[g]) * 32) begin
              if (row_index[g] == 0 && column == 0 && k == 0)
                join_place[row_picture[g]] = count;
              if (row_picture[g] < picture_total) begin
                picture_last[row_picture[g]] = count;
                if (count < BLOCK_MAX) begin
                  result_lane[count] = row_index[g] % 4;
                  result_picture[count] = row_picture[g];
                  result_whole_ctu[count] = 128 * (column + 1) <= int'(picture_width(row_picture[g])) * 32
                                            && 128 * (row_index[g] + 1) <= int'(picture_height(row_picture[g])) * 32;
                end
                if (count < block_total && int'(result_words[count][31:28]) != k)
                  count = BLOCK_MAX + 1;
                count++;
              end
            end
          end
        end
      end
    end
    lanes_known = count == block_total;
    held_total = 0;
    for (int p = 1; p <= picture_total; p++)
      if (picture_last[p - 1] >= join_place[p] && join_place[p] < block_total)
        held_block[held_total++] = join_place[p];
  endtask

  // run settings
  int luma_offer_percent;
  int chroma_offer_percent;
  int output_mode;
  int bready_percent;
  int rready_percent;

  // sources
  int luma_sent;
  int chroma_sent;
  bit luma_holding;
  bit chroma_holding;
  int luma_junk;
  int chroma_junk;
  int luma_junk_sent;
  int chroma_junk_sent;
  bit luma_junk_beat;
  bit chroma_junk_beat;
  bit sources_on;
  int flip_luma [8];
  logic [1:0] flip_luma_flags [8];
  int flip_chroma [8];
  logic [1:0] flip_chroma_flags [8];
  int flip_total;
  bit luma_hold;
  bit chroma_hold;

  // A legal source may make one stream wait for the other stream's beats of the same block. A held stream stops at
  // the first beat of a held block until the other stream has sent the whole block.
  function automatic bit stream_held(bit hold, int sent, int beats, int other_sent, int other_beats);
    if (!hold || sent % beats != 0)
      return 1'b0;
    for (int i = 0; i < held_total; i++)
      if (sent == beats * held_block[i] && other_sent < other_beats * (held_block[i] + 1))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit luma_held();
    return stream_held(luma_hold, luma_sent, 128, chroma_sent, 64);
  endfunction

  function automatic bit chroma_held();
    return stream_held(chroma_hold, chroma_sent, 64, luma_sent, 128);
  endfunction

  task automatic offer_luma();
    logic [1:0] flags;
    if (luma_holding)
      return;
    if (luma_junk_sent < luma_junk && chance(luma_offer_percent)) begin
      luma_holding = 1'b1;
      luma_junk_beat = 1'b1;
      luma_in_valid = 1'b1;
      luma_in_first = 1'b0;
      luma_in_last = 1'b0;
      luma_in_data = 80'(junk());
    end else if (sources_on && luma_junk_sent >= luma_junk && luma_sent < luma_total && !luma_held()
                 && chance(luma_offer_percent)) begin
      luma_holding = 1'b1;
      luma_junk_beat = 1'b0;
      flags = luma_beats[luma_sent][81:80];
      for (int i = 0; i < 8; i++)
        if (flip_luma[i] == luma_sent)
          flags = flip_luma_flags[i];
      luma_in_valid = 1'b1;
      {luma_in_first, luma_in_last} = flags;
      luma_in_data = luma_beats[luma_sent][79:0];
    end else begin
      luma_in_valid = 1'b0;
      {luma_in_first, luma_in_last} = 2'(next_random());
      luma_in_data = 80'(junk());
    end
  endtask

  task automatic offer_chroma();
    logic [1:0] flags;
    if (chroma_holding)
      return;
    if (chroma_junk_sent < chroma_junk && chance(chroma_offer_percent)) begin
      chroma_holding = 1'b1;
      chroma_junk_beat = 1'b1;
      chroma_in_valid = 1'b1;
      chroma_in_first = 1'b0;
      chroma_in_last = 1'b0;
      chroma_in_data = 80'(junk());
    end else if (sources_on && chroma_junk_sent >= chroma_junk && chroma_sent < chroma_total && !chroma_held()
                 && chance(chroma_offer_percent)) begin
      chroma_holding = 1'b1;
      chroma_junk_beat = 1'b0;
      flags = chroma_beats[chroma_sent][81:80];
      for (int i = 0; i < 8; i++)
        if (flip_chroma[i] == chroma_sent)
          flags = flip_chroma_flags[i];
      chroma_in_valid = 1'b1;
      {chroma_in_first, chroma_in_last} = flags;
      chroma_in_data = chroma_beats[chroma_sent][79:0];
    end else begin
      chroma_in_valid = 1'b0;
      {chroma_in_first, chroma_in_last} = 2'(next_random());
      chroma_in_data = 80'(junk());
    end
  endtask

  // sinks
  int received [3];
  int pop_percent [3];
  int stall_left [3];
  bit stalled [3];
  bit was_waiting [3];
  logic [131:0] waiting_beat [3];
  int last_progress;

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

  // a sink can hold one chosen beat of its stream
  int hold_beat [3];

  function automatic bit sink_ready(int stream);
    if (received[stream] == hold_beat[stream])
      return 1'b0;
    case (output_mode)
      1: begin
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
      2: begin
        // long stalls only while blocks 9 to 11 of a CTU row leave, in a picture one CTU wide,
        // so that blocks 10 and 11 are held with their above-line writes due
        if ((stream == RESULT ? received[stream] : received[stream] / 64) % 16 < 9
            || (stream == RESULT ? received[stream] : received[stream] / 64) % 16 > 11)
          return 1'b1;
        if (stall_left[stream] == 0) begin
          stalled[stream] = !stalled[stream];
          stall_left[stream] = stalled[stream] ? 200 + int'(next_random() % 1000) : 100 + int'(next_random() % 600);
        end
        stall_left[stream]--;
        return !stalled[stream];
      end
      default: return 1'b1;
    endcase
  endfunction

  task automatic take_beat(int stream, logic [131:0] seen);
    int index;
    logic [131:0] expected;
    index = received[stream];
    if (index >= expected_total[stream])
      fail($sformatf("%s beat %0d is beyond the %0d of the case: %h", stream_name(stream), index, expected_total[stream], seen));
    expected = expected_beat(stream, index);
    if (seen !== expected)
      fail($sformatf("%s beat %0d (block %0d, beat %0d of it): expected %h, seen %h", stream_name(stream), index,
                     stream == RESULT ? index : index / 64, stream == RESULT ? 0 : index % 64, expected, seen));
    if (stream == RESULT)
      result_cycle[index] = cycle;
    received[stream]++;
    last_progress = cycle;
  endtask

  // output beats must hold while not taken
  task automatic check_hold(int stream, logic valid, logic ready, logic [131:0] seen);
    if (was_waiting[stream] && core_live() && (!valid || seen !== waiting_beat[stream]))
      fail($sformatf("%s output dropped or changed a beat that was not taken: %h, then valid %0d with %h", stream_name(stream),
                     waiting_beat[stream], valid, seen));
    was_waiting[stream] = valid && !ready;
    waiting_beat[stream] = seen;
  endtask

  // resets as the bench applies them, and the core's view behind its synchronizer
  int core_reset_age;
  bit flags_judged = 1'b0;
  int core_release_age;
  int axi_reset_age;
  int axi_release_age;

  function automatic bit core_live();
    return rst_n && core_release_age > 3;
  endfunction

  // AXI master, advanced on each aclk edge
  logic [11:0] write_address [64];
  logic [31:0] write_data [64];
  logic [3:0]  write_strobe [64];
  logic [1:0]  write_response [64];
  int  write_accepted [64];
  int  writes_queued;
  int  writes_done;
  bit  w_busy;
  bit  aw_done;
  bit  w_done;
  bit  b_waiting;
  logic [1:0] b_waiting_resp;
  bit  r_busy;
  bit  ar_done;
  bit  r_complete;
  bit  r_waiting;
  logic [31:0] r_waiting_data;
  logic [11:0] r_addr;
  logic [31:0] r_data;
  logic [1:0] r_resp;
  int  r_accept_cycle;
  logic seen_awready;
  logic seen_wready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_arready;
  logic seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;

  task automatic axi_before_edge();
    seen_awready = axi_awready;
    seen_wready = axi_wready;
    seen_bvalid = axi_bvalid;
    seen_bresp = axi_bresp;
    seen_arready = axi_arready;
    seen_rvalid = axi_rvalid;
    seen_rdata = axi_rdata;
    seen_rresp = axi_rresp;
    if (!axi_rst_n && axi_reset_age >= 3 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail($sformatf("AXI port raises a ready or a valid %0d aclk cycles into the AXI reset", axi_reset_age));
    if (axi_rst_n && axi_release_age >= 1) begin
      if (b_waiting && (!axi_bvalid || axi_bresp !== b_waiting_resp))
        fail("AXI write response dropped or changed before bready");
      if (r_waiting && (!axi_rvalid || axi_rdata !== r_waiting_data))
        fail("AXI read data dropped or changed before rready");
    end
  endtask

  task automatic axi_after_edge();
    if (!axi_rst_n) begin
      w_busy = 1'b0;
      r_busy = 1'b0;
      writes_done = writes_queued;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end else begin
      if (seen_bvalid && !(w_busy && aw_done && w_done) && axi_release_age > 2)
        fail("AXI write response with no write accepted");
      if (seen_rvalid && !(r_busy && ar_done) && axi_release_age > 2)
        fail("AXI read data with no read accepted");
      b_waiting = seen_bvalid && !axi_bready;
      b_waiting_resp = seen_bresp;
      r_waiting = seen_rvalid && !axi_rready;
      r_waiting_data = seen_rdata;
      if (axi_awvalid && seen_awready)
        aw_done = 1'b1;
      if (axi_wvalid && seen_wready)
        w_done = 1'b1;
      if (w_busy && aw_done && w_done && write_accepted[writes_done % 64] < 0)
        write_accepted[writes_done % 64] = cycle;
      if (axi_bready && seen_bvalid && w_busy) begin
        write_response[writes_done % 64] = seen_bresp;
        writes_done++;
        w_busy = 1'b0;
      end
      if (axi_arvalid && seen_arready) begin
        ar_done = 1'b1;
        r_accept_cycle = cycle;
      end
      if (axi_rready && seen_rvalid && r_busy) begin
        r_busy = 1'b0;
        r_complete = 1'b1;
        r_data = seen_rdata;
        r_resp = seen_rresp;
      end
    end

    // the next queued write goes out on the edge after the last one's response
    if (!w_busy && writes_done < writes_queued) begin
      w_busy = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
    end
    axi_awvalid = w_busy && !aw_done;
    axi_wvalid = w_busy && !w_done;
    axi_awaddr = axi_awvalid ? write_address[writes_done % 64] : 12'(next_random());
    axi_wdata = axi_wvalid ? write_data[writes_done % 64] : next_random();
    axi_wstrb = axi_wvalid ? write_strobe[writes_done % 64] : 4'(next_random());
    axi_bready = w_busy && aw_done && w_done && chance(bready_percent);
    axi_arvalid = r_busy && !ar_done;
    axi_araddr = axi_arvalid ? r_addr : 12'(next_random());
    axi_rready = r_busy && ar_done && chance(rready_percent);
  endtask

  function automatic int start_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int number;
    number = writes_queued;
    write_address[number % 64] = address;
    write_data[number % 64] = data;
    write_strobe[number % 64] = strobe;
    write_response[number % 64] = 2'bxx;
    write_accepted[number % 64] = -1;
    writes_queued++;
    return number;
  endfunction

  task automatic start_read(logic [11:0] address);
    if (r_busy)
      fail("bench started a read while one was open");
    r_busy = 1'b1;
    ar_done = 1'b0;
    r_complete = 1'b0;
    r_addr = address;
    r_accept_cycle = -1;
  endtask

  // stream and counter state that a core reset clears
  task automatic restart_streams();
    luma_sent = 0;
    chroma_sent = 0;
    luma_holding = 1'b0;
    chroma_holding = 1'b0;
    luma_junk_sent = 0;
    chroma_junk_sent = 0;
    for (int s = 0; s < 3; s++) begin
      received[s] = 0;
      was_waiting[s] = 1'b0;
    end
  endtask

  // one clk cycle, from one falling edge to the next
  int cycle_limit = 2000000;

  event cycle_done;

  always @(negedge clk) begin
    cycle_work();
    -> cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic cycle_work();
    string stuck;
    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: no verdict after %0d cycles", cycle_limit));
    if (cycle - last_progress > 30000) begin
      stuck = $sformatf("luma %0d/%0d, chroma %0d/%0d, coeff %0d, recon %0d, result %0d", luma_sent, luma_total, chroma_sent,
                        chroma_total, received[COEFF], received[RECON], received[RESULT]);
      if (luma_held())
        stuck = {stuck, $sformatf(", luma holds block %0d until its chroma is taken", luma_sent / 128)};
      if (chroma_held())
        stuck = {stuck, $sformatf(", chroma holds block %0d until its luma is taken", chroma_sent / 64)};
      fail($sformatf("watchdog: no beat in or out for 30000 cycles (%s)", stuck));
    end
    core_reset_age = rst_n ? 0 : core_reset_age + 1;
    core_release_age = rst_n ? core_release_age + 1 : 0;
    if (aclk) begin
      axi_reset_age = axi_rst_n ? 0 : axi_reset_age + 1;
      axi_release_age = axi_rst_n ? axi_release_age + 1 : 0;
    end

    // nothing is taken in or sent out while the core is in reset
    if (!rst_n && core_reset_age >= 3 || rst_n && core_release_age < 3) begin
      if (luma_in_ready || chroma_in_ready || coeff_out_valid || recon_out_valid || result_out_valid)
        fail($sformatf("stream handshake active %0d cycles into the core reset or %0d cycles after it", core_reset_age,
                       core_release_age));
    end
    // Output flags stay low without their valid in every cycle, also in the first cycles of a core reset. They are
    // judged from the first reset on, because nothing defines them before it.
    if (!rst_n && core_reset_age >= 4)
      flags_judged = 1'b1;
    if (flags_judged) begin
      if (!coeff_out_valid && (coeff_out_first || coeff_out_last))
        fail($sformatf("coeff_out_first %0d, coeff_out_last %0d without coeff_out_valid (rst_n %0d, %0d cycles low)",
                       coeff_out_first, coeff_out_last, rst_n, core_reset_age));
      if (!recon_out_valid && (recon_out_first || recon_out_last))
        fail($sformatf("recon_out_first %0d, recon_out_last %0d without recon_out_valid (rst_n %0d, %0d cycles low)",
                       recon_out_first, recon_out_last, rst_n, core_reset_age));
      if (!result_out_valid && result_out_first)
        fail($sformatf("result_out_first without result_out_valid (rst_n %0d, %0d cycles low)", rst_n, core_reset_age));
    end

    // AXI on its own edges
    if (aclk)
      axi_after_edge();
    else
      axi_before_edge();

    // sources share rst_n, so they offer nothing while it is low
    if (!rst_n) begin
      luma_holding = 1'b0;
      chroma_holding = 1'b0;
      luma_in_valid = 1'b0;
      chroma_in_valid = 1'b0;
    end else begin
      offer_luma();
      offer_chroma();
    end
    if (luma_in_valid && luma_in_ready) begin
      luma_holding = 1'b0;
      if (luma_junk_beat)
        luma_junk_sent++;
      else
        luma_sent++;
      last_progress = cycle;
    end
    if (chroma_in_valid && chroma_in_ready) begin
      chroma_holding = 1'b0;
      if (chroma_junk_beat)
        chroma_junk_sent++;
      else
        chroma_sent++;
      last_progress = cycle;
    end

    // sinks
    coeff_out_ready = rst_n && sink_ready(COEFF);
    recon_out_ready = rst_n && sink_ready(RECON);
    result_out_ready = rst_n && sink_ready(RESULT);
    check_hold(COEFF, coeff_out_valid, coeff_out_ready, {2'b00, coeff_out_first, coeff_out_last, coeff_out_data});
    check_hold(RECON, recon_out_valid, recon_out_ready, {50'd0, recon_out_first, recon_out_last, recon_out_data});
    check_hold(RESULT, result_out_valid, result_out_ready, {98'd0, result_out_first, 1'b0, result_out_data});
    if (coeff_out_valid && coeff_out_ready)
      take_beat(COEFF, {2'b00, coeff_out_first, coeff_out_last, coeff_out_data});
    if (recon_out_valid && recon_out_ready)
      take_beat(RECON, {50'd0, recon_out_first, recon_out_last, recon_out_data});
    if (result_out_valid && result_out_ready)
      take_beat(RESULT, {98'd0, result_out_first, 1'b0, result_out_data});
  endtask

  // blocking accesses
  task automatic wait_write(int number, output logic [1:0] response);
    while (writes_done <= number) begin
      step();
      if (!axi_rst_n)
        fail("AXI reset while the bench waited for a write");
    end
    response = write_response[number % 64];
  endtask

  task automatic wait_read(output logic [31:0] data, output logic [1:0] response);
    while (!r_complete) begin
      step();
      if (!axi_rst_n)
        fail("AXI reset while the bench waited for a read");
    end
    data = r_data;
    response = r_resp;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    wait_write(start_write(address, data, 4'hF), response);
    if (response !== expected_response)
      fail($sformatf("write of %h to %h: response %b, expected %b", data, address, response, expected_response));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    start_read(address);
    wait_read(data, response);
    if (response !== expected_response)
      fail($sformatf("read of %h: response %b, expected %b", address, response, expected_response));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s (register %h): expected %h, read %h", what, address, expected, data));
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      step();
  endtask

  task automatic settings(int picture);
    write_register(WIDTH, picture_width(picture));
    write_register(HEIGHT, picture_height(picture));
    write_register(QP, picture_qp(picture));
  endtask

  int pictures_started;

  task automatic start_picture(int picture);
    settings(picture);
    write_register(CONTROL, 32'h1);
    if (picture >= pictures_started)
      pictures_started = picture + 1;
  endtask

  // the next START of the case, once the picture queue has an entry free
  task automatic start_when_free();
    logic [31:0] data;
    if (pictures_started >= picture_total)
      return;
    read_register(STATUS, data);
    if (data[3])
      fail($sformatf("START of picture %0d refused before it (status %h)", pictures_started - 1, data));
    if (data[2:1] < 2'd2)
      start_picture(pictures_started);
  endtask

  function automatic bit case_done();
    return luma_sent == luma_total && chroma_sent == chroma_total && received[COEFF] == expected_total[COEFF]
           && received[RECON] == expected_total[RECON] && received[RESULT] == expected_total[RESULT];
  endfunction

  task automatic run_to_end();
    while (!case_done()) begin
      wait_cycles(pictures_started < picture_total ? 200 : 1);
      start_when_free();
    end
  endtask

  // runs that need only the first blocks stop once every stream has delivered them
  task automatic run_until(int results);
    while (!case_done() && (received[RESULT] < results || received[COEFF] < 64 * results || received[RECON] < 64 * results))
      step();
  endtask

  // one picture queued and running, so no spurious picture was started
  task automatic check_running(logic [31:0] overflow = 32'h0);
    expect_register(STATUS, 32'h3 | overflow, "status with one picture running (a spurious picture shows two entries)");
    check_blocks_counter();
  endtask

  // a counter read must give the total at the edge that accepts it
  task automatic check_blocks_counter();
    logic [31:0] data;
    int earlier;
    earlier = received[RESULT];
    read_register(BLOCKS, data);
    if (int'(data) < earlier || int'(data) > received[RESULT])
      fail($sformatf("BLOCKS read %0d while the result beats taken went from %0d to %0d", data, earlier, received[RESULT]));
  endtask

  task automatic check_counters(int blocks, int pictures_done, int framing);
    expect_register(BLOCKS, blocks, "blocks completed");
    expect_register(PICTURES, pictures_done, "pictures completed");
    expect_register(FRAMING_ERRORS, framing, "framing errors");
    expect_register(ORDER_ERRORS, 0, "order errors");
  endtask

  task automatic check_idle();
    wait_cycles(200);
    expect_register(STATUS, 0, "status when idle (a spurious picture shows as busy)");
  endtask

  // core reset at the minimum length, asserted on a falling edge of clk in the chosen aclk phase
  int core_release_cycle;
  int axi_release_cycle;

  task automatic core_reset_pulse(bit phase, bit start_during);
    logic [31:0] data;
    logic [1:0] response;
    int start;
    do
      step();
    while (aclk != phase);
    rst_n = 1'b0;
    luma_in_valid = 1'b0;
    chroma_in_valid = 1'b0;
    $display("core reset at cycle %0d (aclk %0d), luma %0d, chroma %0d, coeff %0d, recon %0d, result %0d", cycle, aclk,
             luma_sent, chroma_sent, received[COEFF], received[RECON], received[RESULT]);

    // START is held off, while ID is served
    if (start_during) begin
      wait_cycles(4);
      start = start_write(CONTROL, 32'h1, 4'hF);
      start_read(ID);
      wait_read(data, response);
      if (data !== 32'h43434C4D || response !== OKAY)
        fail($sformatf("ID read during the core reset: %h, response %b", data, response));
    end
    if (core_reset_age > CORE_RESET_CYCLES)
      fail("the bench held the core reset beyond its minimum length");
    while (core_reset_age < CORE_RESET_CYCLES)
      step();
    rst_n = 1'b1;
    core_release_cycle = cycle;
    restart_streams();
    if (start_during) begin
      wait_write(start, response);
      if (response !== OKAY)
        fail("START written during the core reset got an error response");
      if (write_accepted[start % 64] < core_release_cycle + 3)
        fail($sformatf("START accepted at cycle %0d, before the core left reset (pin released at %0d)",
                       write_accepted[start % 64], core_release_cycle));
    end
  endtask

  // AXI reset at the minimum length, with the master dropping what it had open
  task automatic axi_reset_pulse(bit phase);
    do
      step();
    while (aclk != phase);
    axi_rst_n = 1'b0;
    $display("AXI reset at cycle %0d (aclk %0d), write open %0d (address taken %0d, data taken %0d), read open %0d", cycle,
             aclk, w_busy, aw_done, w_done, r_busy);
    while (axi_reset_age < AXI_RESET_CYCLES || aclk)
      step();
    axi_rst_n = 1'b1;
    axi_release_cycle = cycle;
  endtask

  // All four lanes at once: the case's CTU row 3 starts while row 0 is still in its last CTU, so every lane
  // delivers a result between lane 3's first and fourth.
  task automatic check_lanes_busy(output int first, output int last);
    int count;
    bit [3:0] seen;
    first = -1;
    last = -1;
    count = 0;
    for (int n = 0; n < block_total && count < 4; n++) begin
      if (result_lane[n] == 3) begin
        if (first < 0)
          first = n;
        last = n;
        count++;
      end
    end
    if (count < 4)
      fail("the case sends fewer than four blocks to lane 3");
    seen = '0;
    for (int n = first; n <= last; n++)
      seen[result_lane[n]] = 1'b1;
    if (seen != 4'hF)
      fail($sformatf("lanes %b deliver results between results %0d and %0d", seen, first, last));
  endtask

  // tests
  task automatic test_workload();
    int first;
    int count;
    int last;
    int busy_first;
    int busy_last;
    real lane_cycles;
    real worst;
    plan_lanes();
    if (!lanes_known)
      fail("the dispatch order computed by the bench does not match the case");
    check_lanes_busy(busy_first, busy_last);
    start_picture(0);
    if (picture_total > 1)
      start_picture(1);
    sources_on = 1'b1;
    while (!case_done()) begin
      wait_cycles(500);
      check_blocks_counter();
      start_when_free();
    end
    check_counters(block_total, picture_total, 0);
    check_idle();
    $display("lane 3 delivered results %0d to %0d in cycles %0d to %0d, with every lane busy", busy_first, busy_last,
             result_cycle[busy_first], result_cycle[busy_last]);

    // steady state of each lane, over the whole CTUs of the first picture
    worst = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      count = 0;
      first = -1;
      last = -1;
      for (int n = 0; n < block_total; n++) begin
        if (result_lane[n] == lane && result_picture[n] == 0 && result_whole_ctu[n]) begin
          if (count == 4)
            first = n;
          if (count >= 4)
            last = n;
          count++;
        end
      end
      if (count >= 8) begin
        lane_cycles = real'(result_cycle[last] - result_cycle[first]) / real'(count - 5);
        $display("lane %0d: %0d blocks, results %0d to %0d in cycles %0d to %0d", lane, count, first, last, result_cycle[first],
                 result_cycle[last]);
        $display("FIGURE pair_cycles_lane%0d %.1f", lane, lane_cycles);
        if (lane_cycles > worst)
          worst = lane_cycles;
      end
    end
    $display("FIGURE pair_cycles %.1f", worst);
    if (worst == 0.0)
      fail("no lane has eight blocks in whole CTUs of the first picture to measure");
    if (worst > 640.0)
      fail($sformatf("a lane takes %.1f cycles per pair, over the 640 of the specification", worst));
  endtask

  task automatic test_streams();
    int corrected;
    int uncorrected;
    int flip_address;
    start_picture(0);
    if (picture_total > 1)
      start_picture(1);
    sources_on = 1'b1;
    run_to_end();
    check_counters(block_total, picture_total, 0);

    // faults planted through the memory model's plusargs, against the counts that the run states
    if ($value$plusargs("ecc_corrected=%d", corrected))
      expect_register(ECC_CORRECTED, corrected, "corrected above-line reads");
    if ($value$plusargs("ecc_uncorrected=%d", uncorrected)) begin
      expect_register(ECC_UNCORRECTED, uncorrected, "uncorrectable above-line reads");
      if (!$value$plusargs("line_flip_addr=%d", flip_address))
        fail("ecc_uncorrected given without line_flip_addr");
      expect_register(ECC_FIRST, uncorrected > 0 ? 32'h80000000 | 32'(flip_address) : 32'h0,
                      "address of the first uncorrectable error");
    end
    check_idle();
  endtask

  // Pictures whose order passes a place where a next picture could join. The luma source holds the block that the
  // order places there until the chroma beats of that block have been taken.
  task automatic test_joins();
    plan_lanes();
    if (!lanes_known)
      fail("the dispatch order computed by the bench does not match the case");
    if (held_total == 0)
      fail("the case has no place where a picture could join, so luma holds no block");
    for (int i = 0; i < held_total; i++)
      $display("join place at block %0d, whose luma waits for its chroma", held_block[i]);
    start_picture(0);
    if (picture_total > 1)
      start_picture(1);
    sources_on = 1'b1;
    while (luma_sent < luma_total || chroma_sent < chroma_total) begin
      wait_cycles(pictures_started < picture_total ? 200 : 1);
      start_when_free();
    end
    wait_cycles(10);
    expect_register(FRAMING_ERRORS, 0, "framing errors once every input beat was taken");
    run_to_end();
    check_counters(block_total, picture_total, 0);
    check_idle();
  endtask

  // back-to-back pictures, commands back to back and the picture queue
  task automatic test_pictures();
    logic [31:0] data;
    logic [1:0] response;
    int number;

    // Chroma holds the block at the third picture's join place until its luma beats have been taken, so that the
    // luma stream decides the deferral. Otherwise chroma reaches the place first and decides it.
    plan_lanes();
    if (held_total == 0)
      fail("the case has no place where a picture could join, so chroma holds no block");
    for (int i = 0; i < held_total; i++)
      $display("join place at block %0d, whose chroma waits for its luma", held_block[i]);

    // STARTs refused for their settings
    write_register(WIDTH, 0);
    write_register(HEIGHT, 4);

    // START and CLEAR, back to back and alone, from each aclk phase and in both toggle directions:
    // a command seen twice, lost or taken as a level leaves the overflow bit wrong
    for (int phase = 0; phase < 2; phase++) begin
      while (aclk != phase)
        step();
      void'(start_write(CONTROL, 32'h1, 4'hF));
      wait_write(start_write(CONTROL, 32'h2, 4'hF), response);
      expect_register(STATUS, 32'h0, $sformatf("status after START then CLEAR back to back, pass %0d", phase));
      write_register(CONTROL, 32'h1);
      expect_register(STATUS, 32'h8, $sformatf("status after START alone, pass %0d", phase));
      void'(start_write(CONTROL, 32'h2, 4'hF));
      wait_write(start_write(CONTROL, 32'h1, 4'hF), response);
      expect_register(STATUS, 32'h8, $sformatf("status after CLEAR then START back to back, pass %0d", phase));
      write_register(CONTROL, 32'h2);
      expect_register(STATUS, 32'h0, $sformatf("status after CLEAR alone, pass %0d", phase));
    end

    write_register(CONTROL, 32'h1);
    expect_register(STATUS, 32'h8, "status after a START with width 0");
    write_register(WIDTH, 121);
    write_register(CONTROL, 32'h1);
    write_register(WIDTH, 4);
    write_register(HEIGHT, 129);
    write_register(CONTROL, 32'h1);
    expect_register(STATUS, 32'h8, "status after STARTs with width 121 and height 129");
    write_register(CONTROL, 32'h2);
    expect_register(STATUS, 32'h0, "status after CLEAR");

    // each START captures the settings written before it, and the third one back to back is refused
    settings(0);
    number = start_write(CONTROL, 32'h1, 4'hF);
    void'(start_write(WIDTH, picture_width(1), 4'hF));
    void'(start_write(HEIGHT, picture_height(1), 4'hF));
    void'(start_write(QP, picture_qp(1), 4'hF));
    void'(start_write(CONTROL, 32'h1, 4'hF));
    wait_write(start_write(CONTROL, 32'h1, 4'hF), response);
    for (int n = number; n < number + 5; n++)
      if (write_response[n % 64] !== OKAY)
        fail($sformatf("back-to-back write %0d got response %b", n - number, write_response[n % 64]));
    expect_register(STATUS, 32'hD, "status with two pictures queued and a START refused");
    write_register(CONTROL, 32'h3);
    expect_register(STATUS, 32'hD, "status after CLEAR and START in one write");
    write_register(CONTROL, 32'h2);
    expect_register(STATUS, 32'h5, "status after CLEAR with two pictures queued");

    // settings written during the first picture reach neither queued picture
    pictures_started = 2;
    sources_on = 1'b1;
    wait_cycles(3000);
    write_register(WIDTH, 32'h55);
    write_register(QP, 32'h3F);
    read_register(STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("status during the pictures: %h", data));

    // the third picture is started once the first leaves the queue, and its source defers it
    run_to_end();
    check_counters(block_total, picture_total, 0);
    check_idle();
  endtask

  // one beat before first, offered so that it is taken on the clk edge of the given aclk phase
  task automatic junk_beat(bit luma, bit phase, int expected);
    while (aclk == phase)
      step();
    if (luma)
      luma_junk++;
    else
      chroma_junk++;
    while (luma ? luma_junk_sent < luma_junk : chroma_junk_sent < chroma_junk)
      step();
    wait_cycles(10);
    expect_register(FRAMING_ERRORS, expected, $sformatf("framing errors after a %s beat before first in aclk phase %0d",
                                                        luma ? "luma" : "chroma", phase));
  endtask

  // malformed framing, discarded beats and the register access rules
  task automatic test_framing();
    logic [31:0] data;
    logic [1:0] response;
    int number;

    expect_register(ID, 32'h43434C4D, "ID");
    read_register(CONTROL, data);
    if (data !== 0)
      fail($sformatf("CONTROL read %h", data));
    read_register(12'h00C, data, SLVERR);
    if (data !== 0)
      fail("unmapped read returned data");
    read_register(12'hFFC, data, SLVERR);
    write_register(12'h03C, 32'hFFFFFFFF, SLVERR);
    write_register(ID, 32'h0, SLVERR);
    write_register(BLOCKS, 32'h5, SLVERR);
    write_register(WIDTH, 32'hFFFFFFFF);
    expect_register(WIDTH, 32'h7F, "WIDTH after writing all ones");
    write_register(HEIGHT, 32'hFFFFFFFF);
    expect_register(12'h017, 32'hFF, "HEIGHT read at an unaligned address");
    write_register(QP, 32'hFFFFFFFF);
    expect_register(QP, 32'h3F, "QP after writing all ones");
    wait_write(start_write(WIDTH, 32'h11, 4'h7), response);
    if (response !== SLVERR)
      fail("write with a partial strobe was not refused");
    expect_register(WIDTH, 32'h7F, "WIDTH after a partial-strobe write");

    // a write and a read of one register in the same aclk cycle
    number = start_write(QP, 32'h15, 4'hF);
    start_read(QP);
    wait_read(data, response);
    wait_write(number, response);
    if (data !== 32'h3F)
      fail($sformatf("read beside a write of QP returned %h, expected the old 3f", data));
    expect_register(QP, 32'h15, "QP after the write");

    // beats before first, one at a time in each aclk phase, then in a burst on both streams
    start_picture(0);
    expect_register(STATUS, 32'h3, "status after one START (a START taken twice queues a second picture)");
    junk_beat(1'b1, 1'b0, 1);
    junk_beat(1'b1, 1'b1, 2);
    junk_beat(1'b0, 1'b0, 3);
    junk_beat(1'b0, 1'b1, 4);
    luma_junk += 9;
    chroma_junk += 6;
    while (luma_junk_sent < luma_junk || chroma_junk_sent < chroma_junk)
      step();
    wait_cycles(10);
    expect_register(FRAMING_ERRORS, 19, "framing errors after a burst of beats before first");

    // misplaced flags: extra last, missing last, first inside a picture, and three in consecutive luma beats
    flip_luma[0] = 50;
    flip_luma_flags[0] = 2'b01;
    flip_luma[1] = 255;
    flip_luma_flags[1] = 2'b00;
    flip_luma[2] = 300;
    flip_luma_flags[2] = 2'b10;
    flip_luma[3] = 301;
    flip_luma_flags[3] = 2'b01;
    flip_luma[4] = 302;
    flip_luma_flags[4] = 2'b01;
    flip_chroma[0] = 70;
    flip_chroma_flags[0] = 2'b01;
    flip_chroma[1] = 127;
    flip_chroma_flags[1] = 2'b00;
    flip_chroma[2] = 131;
    flip_chroma_flags[2] = 2'b10;
    sources_on = 1'b1;
    run_until(8);
    expect_register(FRAMING_ERRORS, 27, "framing errors after the misplaced flags");
    check_running();

    // CLEAR resets every counter, and BLOCKS counts on from there
    number = received[RESULT];
    write_register(CONTROL, 32'h2);
    expect_register(FRAMING_ERRORS, 0, "framing errors after CLEAR");
    expect_register(PICTURES, 0, "pictures after CLEAR");
    read_register(BLOCKS, data);
    if (int'(data) > received[RESULT] - number)
      fail($sformatf("BLOCKS read %0d after CLEAR, with %0d results since", data, received[RESULT] - number));
    run_until(10);
  endtask

  // core resets alone at several beat positions and in both aclk phases
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    int kinds [6] = '{0, 1, 2, 3, 4, 0};
    int counts [6] = '{300, 70, 30, 64, 2, 1};
    int held_streams [5] = '{COEFF, RECON, RESULT, COEFF, RECON};
    int held_beats [5] = '{0, 0, 0, 63, 63};

    start_picture(0);
    sources_on = 1'b1;

    // resets while one output holds a beat with first or last, so that its valid falls with the flag high
    for (int r = 0; r < 5; r++) begin
      hold_beat[held_streams[r]] = held_beats[r];
      while (!(held_streams[r] == COEFF ? coeff_out_valid && (held_beats[r] == 0 ? coeff_out_first : coeff_out_last)
               : held_streams[r] == RECON ? recon_out_valid && (held_beats[r] == 0 ? recon_out_first : recon_out_last)
               : result_out_valid && result_out_first))
        step();
      wait_cycles(2);
      core_reset_pulse(r % 2 == 1, 1'b1);
      hold_beat[held_streams[r]] = -1;
    end

    for (int r = 0; r < 6; r++) begin
      while ((kinds[r] == 0 ? luma_sent : kinds[r] == 1 ? chroma_sent : received[kinds[r] - 2]) < counts[r])
        step();

      // an extra START before this reset makes the count odd, and it must not survive the reset
      if (r == 2) begin
        write_register(CONTROL, 32'h1);
        expect_register(STATUS, 32'h5, "status with a second picture queued");
      end
      core_reset_pulse(r % 2 == 1, r != 2);

      // a read offered in the first aclk cycle after the reset, then a new START
      if (r == 2) begin
        start_read(STATUS);
        wait_read(data, response);
        if (data !== 0 || response !== OKAY)
          fail($sformatf("status after a core reset with a picture queued: %h, response %b", data, response));
        if (r_accept_cycle < core_release_cycle + 3)
          fail("STATUS read accepted before the core left reset");
        write_register(CONTROL, 32'h1);
      end
      check_blocks_counter();
    end
    run_until(8);
    check_running();
  endtask

  // AXI resets alone at points of a transfer, while the picture runs on its captured settings
  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] response;

    start_picture(0);
    sources_on = 1'b1;
    wait_cycles(2000);

    // one START so far, an odd count
    for (int r = 0; r < 8; r++) begin
      case (r % 4)
        0: void'(start_write(QP, 32'h2A, 4'hF));
        1: start_read(BLOCKS);
        2: begin
          void'(start_write(WIDTH, 32'h7, 4'hF));
          start_read(HEIGHT);
        end
        default: ;
      endcase
      wait_cycles(r / 2);
      axi_reset_pulse(r % 2 == 1);

      // offered in the first aclk cycle after the reset and accepted within three aclk cycles
      start_read(r % 2 == 0 ? WIDTH : QP);
      wait_read(data, response);
      if (data !== 0 || response !== OKAY)
        fail($sformatf("setting read after the AXI reset: %h, response %b", data, response));
      if (r_accept_cycle > axi_release_cycle + 8)
        fail($sformatf("read offered after the AXI reset accepted %0d cycles after it", r_accept_cycle - axi_release_cycle));

      // the reset cleared WIDTH, so a false START from it would be refused and set bit 3
      expect_register(STATUS, 32'h3, $sformatf("status after AXI reset %0d, before any further START", r));
      check_blocks_counter();
      wait_cycles(200 + int'(next_random() % 700));
    end

    // refused STARTs toggle the command too, so the count stays odd
    write_register(CONTROL, 32'h1);
    write_register(CONTROL, 32'h1);
    read_register(STATUS, data);
    if (data[3] !== 1'b1)
      fail($sformatf("STARTs with width 0 were not refused: status %h", data));
    axi_reset_pulse(1'b0);
    run_until(received[RESULT] + 4);
    check_running(32'h8);
    expect_register(PICTURES, 0, "pictures completed");
  endtask

  // both resets, applied by cycle counts from the falling edge where they start
  task automatic both_resets(int core_from, int axi_from);
    int elapsed;
    elapsed = 0;
    while (elapsed < core_from + CORE_RESET_CYCLES || elapsed < axi_from + 2 * AXI_RESET_CYCLES) begin
      step();
      if (elapsed == core_from) begin
        rst_n = 1'b0;
        luma_in_valid = 1'b0;
        chroma_in_valid = 1'b0;
      end
      if (elapsed == axi_from)
        axi_rst_n = 1'b0;
      if (elapsed == core_from + CORE_RESET_CYCLES) begin
        rst_n = 1'b1;
        core_release_cycle = cycle;
        restart_streams();
      end
      if (elapsed == axi_from + 2 * AXI_RESET_CYCLES) begin
        axi_rst_n = 1'b1;
        axi_release_cycle = cycle;
      end
      elapsed++;
    end
    if (!rst_n) begin
      rst_n = 1'b1;
      core_release_cycle = cycle;
      restart_streams();
    end
    axi_rst_n = 1'b1;
    $display("both resets done at cycle %0d: core %0d to %0d, AXI %0d to %0d cycles in", cycle, core_from,
             core_from + CORE_RESET_CYCLES, axi_from, axi_from + 2 * AXI_RESET_CYCLES);
  endtask

  // from a random start, then together and overlapping in either order
  task automatic test_both_resets();
    logic [31:0] data;
    logic [1:0] response;
    int number;
    int core_from [3] = '{0, 0, 7};
    int axi_from [3] = '{0, 5, 0};

    while (core_reset_age < CORE_RESET_CYCLES || axi_reset_age < AXI_RESET_CYCLES)
      step();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_release_cycle = cycle;
    axi_release_cycle = cycle;
    for (int r = 0; r <= 3; r++) begin
      if (r > 0) begin
        while (received[COEFF] < 10 + 30 * r)
          step();
        write_register(CONTROL, 32'h1);
        both_resets(core_from[r - 1], axi_from[r - 1]);
      end

      // accesses in the first aclk cycle after both resets
      number = start_write(WIDTH, picture_width(0), 4'hF);
      start_read(STATUS);
      wait_read(data, response);
      if (data !== 0 || response !== OKAY)
        fail($sformatf("status after both resets: %h, response %b", data, response));
      wait_write(number, response);
      write_register(HEIGHT, picture_height(0));
      write_register(QP, picture_qp(0));
      write_register(CONTROL, 32'h1);
      sources_on = 1'b1;
    end
    run_until(8);
    check_running();
  endtask

  // main sequence
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "top_workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0)
      random_state = 1;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_reset_age = 0;
    core_release_age = 0;
    axi_reset_age = 0;
    axi_release_age = 0;
    last_progress = 0;
    sources_on = 1'b0;
    luma_junk = 0;
    chroma_junk = 0;
    luma_hold = 1'b0;
    chroma_hold = 1'b0;
    held_total = 0;
    for (int i = 0; i < 8; i++) begin
      flip_luma[i] = -1;
      flip_luma_flags[i] = 2'b00;
      flip_chroma[i] = -1;
      flip_chroma_flags[i] = 2'b00;
    end
    for (int s = 0; s < 3; s++) begin
      hold_beat[s] = -1;
      pop_percent[s] = 100;
      stall_left[s] = 0;
      stalled[s] = 1'b0;
    end
    for (int n = 0; n < BLOCK_MAX; n++)
      result_cycle[n] = 0;
    pictures_started = 0;
    writes_queued = 0;
    writes_done = 0;
    w_busy = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    r_busy = 1'b0;
    r_complete = 1'b0;
    ar_done = 1'b0;
    r_accept_cycle = -1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    luma_in_valid = 1'b0;
    chroma_in_valid = 1'b0;
    coeff_out_ready = 1'b0;
    recon_out_ready = 1'b0;
    result_out_ready = 1'b0;
    restart_streams();
    load_case();

    luma_offer_percent = 100;
    chroma_offer_percent = 100;
    output_mode = 0;
    bready_percent = 100;
    rready_percent = 100;
    case (test)
      "workload", "framing", "core_reset", "both_resets": ;
      "held_luma": luma_hold = 1'b1;
      "stalls": begin
        luma_offer_percent = 75;
        chroma_offer_percent = 60;
        output_mode = 1;
        bready_percent = 50;
        rready_percent = 50;
      end
      "pictures": begin
        luma_offer_percent = 75;
        chroma_offer_percent = 60;
        bready_percent = 50;
        rready_percent = 50;
        chroma_hold = 1'b1;
      end
      "long_stalls": output_mode = 2;
      "axi_reset": begin
        output_mode = 1;
        bready_percent = 40;
        rready_percent = 40;
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    cycle_limit = 40000 + block_total * (output_mode != 0 ? 1500 : 700);
    $display("test %s, case %s, seed %0d, clk period %.3f ns", test, case_name, seed, period_ns);

    // resets held together from the start, each at its minimum length
    if (test == "both_resets") begin
      test_both_resets();
    end else begin
      while (core_reset_age < CORE_RESET_CYCLES || axi_reset_age < AXI_RESET_CYCLES)
        step();
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      while (!aclk)
        step();
      case (test)
        "workload": test_workload();
        "pictures": test_pictures();
        "framing": test_framing();
        "core_reset": test_core_reset();
        "axi_reset": test_axi_reset();
        "held_luma": test_joins();
        default: test_streams();
      endcase
    end
    $display("checked %0d coeff, %0d recon and %0d result beats in %0d cycles", received[COEFF], received[RECON],
             received[RESULT], cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
