// Smoke harness of the Petrel-MRC top level around a behavioural slice.
`timescale 1ps/1ps

module top_tb;
  import mrc_pkg::*;

  localparam int CLK_HALF = 625;
  localparam int CH_HALF = 667;
  localparam int WORDS = SECTOR_WORDS;

  // PORTS
  logic        clk = 0;
  logic        ch_clk = 0;
  logic        rst_n = 0;
  logic        ch_rst_n = 0;
  logic [23:0] ch_sample = 0;
  logic        ch_valid = 0;
  logic [3:0]  ch_sector = 0;
  logic [63:0] s_axis_tdata = 0;
  logic        s_axis_tvalid = 0;
  logic        s_axis_tlast = 0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1;
  wire  [31:0] det_data;
  wire         det_valid;
  logic        det_ready = 1;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [35:0] scan_in = 0;
  wire  [35:0] scan_out;

  petrel_mrc dut (.*);

  always #(CLK_HALF) clk = !clk;
  always #(CH_HALF) ch_clk = !ch_clk;

  // SCENARIO STATE
  string       test;
  int          seed = 1;
  int          errors = 0;
  longint      cycle = 0;
  int          m_axis_stall = 0;        // percent of cycles with m_axis_tready low
  int          det_mode = 0;            // 0 high, 1 toggling, 2 random
  int          s_axis_gap = 0;          // percent of idle cycles between command words

  logic [5:0]  samples [READS][SECTOR_POSITIONS];
  logic [63:0] decisions [3][TRACK_WORDS];
  logic [13:0] taps [TAPS];
  logic [7:0]  offsets [READS];
  logic [3:0]  exp_valid = 0;
  logic [2:0]  exp_loaded = 0;
  logic        exp_armed = 0;
  logic        exp_running = 0;

  logic [63:0] responses [$];
  logic        response_last [$];
  logic [31:0] det_expected [$];
  longint      det_first = -1;
  longint      det_last = -1;
  int          det_count = 0;
  bit          forbid_sample_writes = 0;
  bit          started = 0;                // the power-up reset has acted

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string what);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, what);
    if (errors > 10) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // M_AXIS COLLECTOR AND RULE CHECK
  logic [63:0] held_data;
  logic        held = 0;
  always @(negedge clk) begin
    m_axis_tready <= ($urandom_range(99) >= m_axis_stall);
  end

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready && rst_n) begin
      responses.push_back(m_axis_tdata);
      response_last.push_back(m_axis_tlast);
    end
    if (held && rst_n) begin
      if (!m_axis_tvalid || m_axis_tdata != held_data) fail("m_axis word changed before it moved");
    end
    held <= m_axis_tvalid && !m_axis_tready;
    held_data <= m_axis_tdata;
  end

  // DETECTOR COLLECTOR
  always @(negedge clk) begin
    case (det_mode)
      1: det_ready <= !det_ready;
      2: det_ready <= ($urandom_range(3) != 0);
      default: det_ready <= 1'b1;
    endcase
  end

  logic [31:0] det_held_data;
  logic        det_held = 0;
  always @(posedge clk) begin
    if (det_valid && det_ready && rst_n) begin
      if (det_first < 0) det_first = cycle;
      det_last = cycle;
      det_count++;
      if (det_expected.size() == 0) fail("unexpected detector beat");
      else begin
        logic [31:0] expected;
        expected = det_expected.pop_front();
        if (det_data !== expected) fail($sformatf("detector beat %0d: %h, expected %h", det_count - 1, det_data, expected));
      end
    end
    if (det_held && rst_n && (!det_valid || det_data != det_held_data)) fail("det word changed before it moved");
    det_held <= det_valid && !det_ready;
    det_held_data <= det_data;
  end

  // RESET PORT RULE: closed from the assertion of rst_n
  always @(negedge clk) begin
    #1;
    if (!rst_n && (s_axis_tready || m_axis_tvalid || det_valid)) fail("port open while rst_n is low");
  end

  // STALE SAMPLE WRITES
  always @(posedge clk) begin
    if (forbid_sample_writes && dut.bc_chain[1][BC_W-1] && dut.bc_chain[1][80:78] == BC_WRITE && dut.bc_chain[1][74:72] != 3'd7)
      fail("sample write after a reset");
  end

  // GRAY POINTERS: MORE THAN ONE STEP ONLY WHILE THE OTHER SIDE IS HALTED
  logic [3:0] last_write_gray;
  logic [3:0] last_read_gray;
  logic [3:0] seen_write_gray;
  always @(posedge ch_clk) begin
    if (started && $countones(dut.u_capture_fifo.write_gray ^ last_write_gray) > 1 && !dut.u_capture_fifo.core_halt)
      fail("write pointer jumped while the core side was not halted");
    last_write_gray <= dut.u_capture_fifo.write_gray;
  end
  always @(posedge clk) begin
    if (started && $countones(dut.u_capture_fifo.read_gray ^ last_read_gray) > 1 && !dut.u_capture_fifo.ch_halt)
      fail("read pointer jumped while the channel side was not halted");
    last_read_gray <= dut.u_capture_fifo.read_gray;
  end
  // the core side's view of the write pointer never runs ahead of it and never goes back
  function automatic logic [3:0] gray_to_binary(logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int b = 2; b >= 0; b--) binary[b] = binary[b+1] ^ gray[b];
    return binary;
  endfunction

  always @(posedge clk) begin
    logic [3:0] seen;
    seen = gray_to_binary(dut.u_capture_fifo.write_gray_core);
    if (started && dut.u_capture_fifo.core_running) begin
      if (4'(dut.u_capture_fifo.write_binary - seen) > 4'd8) fail("core side saw a write pointer ahead of the real one");
      if (4'(seen - gray_to_binary(seen_write_gray)) > 4'd2) fail("core side saw the write pointer go back or jump");
    end
    seen_write_gray <= dut.u_capture_fifo.write_gray_core;
  end

  // BOTH POINTERS ZERO AND EQUAL WHEN A SIDE RESUMES
  logic core_was_running = 0;
  logic channel_was_running = 0;
  always @(posedge clk) begin
    if (dut.u_capture_fifo.core_running && !core_was_running && rst_n)
      if (dut.u_capture_fifo.read_gray != 0 || dut.u_capture_fifo.write_gray_core != 0) fail("core side resumed with non-zero pointers");
    core_was_running <= dut.u_capture_fifo.core_running;
  end
  always @(posedge ch_clk) begin
    if (dut.u_capture_fifo.ch_running && !channel_was_running && ch_rst_n)
      if (dut.u_capture_fifo.write_gray != 0 || dut.u_capture_fifo.read_gray_channel != 0) fail("channel side resumed with non-zero pointers");
    channel_was_running <= dut.u_capture_fifo.ch_running;
  end

  int fifo_high_water = 0;
  // occupancy as the write side sees it, through its read pointer synchronizer
  always @(posedge ch_clk) begin
    int used;
    logic [3:0] read_binary;
    read_binary[3] = dut.u_capture_fifo.read_gray_channel[3];
    for (int b = 2; b >= 0; b--) read_binary[b] = read_binary[b+1] ^ dut.u_capture_fifo.read_gray_channel[b];
    used = int'(dut.u_capture_fifo.write_binary - read_binary) & 15;
    if (started && dut.u_capture_fifo.ch_running && dut.u_capture_fifo.core_running && used > fifo_high_water) begin
      fifo_high_water = used;
      if (used > 8) fail($sformatf("capture FIFO holds %0d words as the write side sees it (write %0d, read gray seen %b, read gray %b)", used, dut.u_capture_fifo.write_binary, dut.u_capture_fifo.read_gray_channel, dut.u_capture_fifo.read_gray));
    end
  end

  // STAND-IN SLICE ACCESS
  function automatic logic [63:0] bank_word(int s, int b, int a);
    case (s)
      0: return dut.u_slice_0.bank[b][a];
      1: return dut.u_slice_1.bank[b][a];
      2: return dut.u_slice_2.bank[b][a];
      3: return dut.u_slice_3.bank[b][a];
      4: return dut.u_slice_4.bank[b][a];
      5: return dut.u_slice_5.bank[b][a];
      6: return dut.u_slice_6.bank[b][a];
      default: return dut.u_slice_7.bank[b][a];
    endcase
  endfunction

  function automatic logic [13:0] slice_tap(int s, int t);
    case (s)
      0: return dut.u_slice_0.tap[t];
      1: return dut.u_slice_1.tap[t];
      2: return dut.u_slice_2.tap[t];
      3: return dut.u_slice_3.tap[t];
      4: return dut.u_slice_4.tap[t];
      5: return dut.u_slice_5.tap[t];
      6: return dut.u_slice_6.tap[t];
      default: return dut.u_slice_7.tap[t];
    endcase
  endfunction

  function automatic logic [35:0] slice_weights(int s);
    case (s)
      0: return {dut.u_slice_0.weight[3], dut.u_slice_0.weight[2], dut.u_slice_0.weight[1], dut.u_slice_0.weight[0]};
      default: return {dut.u_slice_7.weight[3], dut.u_slice_7.weight[2], dut.u_slice_7.weight[1], dut.u_slice_7.weight[0]};
    endcase
  endfunction

  // COMMAND WORDS
  task automatic send_word(logic [63:0] data, bit last);
    @(negedge clk);
    while ($urandom_range(99) < s_axis_gap) begin
      s_axis_tvalid = 0;
      @(negedge clk);
    end
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1;
    while (!s_axis_tready) @(negedge clk);
  endtask

  task automatic end_words();
    @(negedge clk);
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
  endtask

  task automatic command(logic [7:0] opcode, logic [55:0] fields = 0);
    send_word({opcode, fields}, 1);
    end_words();
  endtask

  // RESPONSES
  task automatic next_response(output logic [63:0] word, output logic last, input int limit = 40000);
    int waited = 0;
    while (responses.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("no response");
        word = '0;
        last = 1;
        return;
      end
    end
    word = responses.pop_front();
    last = response_last.pop_front();
  endtask

  task automatic expect_word(logic [7:0] kind, logic [7:0] code, int words = -1, int read = -1, int limit = 40000, bit last = 1);
    logic [63:0] word;
    logic        got_last;
    logic [63:0] flags;
    next_response(word, got_last, limit);
    flags = 0;
    flags[47] = exp_armed;
    flags[46:44] = exp_loaded;
    flags[43:40] = exp_valid;
    flags[32] = exp_running;
    if (word[63:56] != kind || word[55:48] != code)
      fail($sformatf("response %h: kind %h code %0d expected kind %h code %0d", word, word[63:56], word[55:48], kind, code));
    else if ((word & 64'h0000_FFFF_0000_0000) != flags)
      fail($sformatf("response %h: flags, expected %h", word, flags));
    else if (words >= 0 && word[27:16] != 12'(words))
      fail($sformatf("response %h: words %0d expected %0d", word, word[27:16], words));
    else if (read >= 0 && word[1:0] != 2'(read))
      fail($sformatf("response %h: read %0d expected %0d", word, word[1:0], read));
    else if (got_last != last)
      fail("response tlast");
  endtask

  task automatic expect_quiet(int cycles);
    repeat (cycles) @(posedge clk);
    if (responses.size() != 0) fail($sformatf("unexpected response %h", responses[0]));
  endtask

  // CHANNEL STREAM
  logic stream_stop = 0;
  int   stream_taken = 0;

  task automatic ch_beat(logic valid, logic [3:0] sector, logic [23:0] data);
    @(negedge ch_clk);
    ch_valid = valid;
    ch_sector = sector;
    ch_sample = data;
  endtask

  // Streams read r from the mark at lane, with idle beats; stops after limit samples or an early mark
  task automatic stream_read(int r, int lane, int limit = SECTOR_POSITIONS, int early_at = -1, int gap = 10);
    int p;
    logic [23:0] beat;
    repeat (3) ch_beat(1, 0, $urandom);
    ch_beat(0, 4'hF, $urandom);
    p = 0;
    beat = $urandom;
    for (int l = lane; l < 4; l++) beat[6*l +: 6] = samples[r][p++];
    ch_beat(1, 4'(1 << lane), beat);
    while (p < limit && !stream_stop) begin
      if ($urandom_range(99) < gap) ch_beat(0, 4'($urandom), $urandom);
      beat = $urandom;
      if (early_at >= 0 && p >= early_at) begin
        ch_beat(1, 4'b0010, beat);
        stream_taken = p + 1;
        ch_beat(0, 0, 0);
        return;
      end
      for (int l = 0; l < 4; l++) if (p < SECTOR_POSITIONS) beat[6*l +: 6] = samples[r][p++];
      ch_beat(1, 0, beat);
    end
    stream_taken = p;
    repeat (4) ch_beat(1, 0, $urandom);
    ch_beat(0, 0, 0);
  endtask

  function automatic logic [63:0] sector_word(int r, int w);
    logic [63:0] word = 0;
    for (int i = 0; i < 10; i++) word[6*i +: 6] = samples[r][10*w + i];
    return word;
  endfunction

  task automatic check_read_in_banks(int r, int words = WORDS);
    int bad = 0;
    for (int w = 0; w < words; w++) begin
      int s = w / SLICE_WORDS;
      int v = w % SLICE_WORDS;
      logic [63:0] got = bank_word(s, (v + r) % 7, 64 * r + v / 7);
      if (got !== sector_word(r, w)) begin
        if (bad < 3) fail($sformatf("read %0d word %0d in bank: %h expected %h", r, w, got, sector_word(r, w)));
        bad++;
      end
    end
  endtask

  task automatic new_samples(int r);
    for (int p = 0; p < SECTOR_POSITIONS; p++) samples[r][p] = 6'($urandom);
  endtask

  // A full capture of read r with a mark at lane
  task automatic capture(int r, int lane);
    new_samples(r);
    command(OP_CAPTURE, 56'(r));
    exp_armed = 1;
    exp_valid[r] = 0;
    expect_word(KIND_RESPONSE | OP_CAPTURE, CODE_OK);
    repeat (8) @(negedge ch_clk);
    stream_read(r, lane);
    exp_armed = 0;
    exp_valid[r] = 1;
    expect_word(KIND_CAPTURE_END, CODE_OK, WORDS, r);
    check_read_in_banks(r);
  endtask

  // DECISIONS
  task automatic load_track(int track);
    for (int i = 0; i < TRACK_WORDS; i++) decisions[track][i] = {$urandom, $urandom};
    send_word({OP_LOAD_DECISIONS, 54'd0, 2'(track)}, 0);
    for (int i = 0; i < TRACK_WORDS; i++) send_word(decisions[track][i], i == TRACK_WORDS - 1);
    end_words();
    exp_loaded[track] = 1;
    expect_word(KIND_RESPONSE | OP_LOAD_DECISIONS, CODE_OK);
  endtask

  task automatic check_track(int track);
    int base = 72 * track;
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j <= 70; j++) begin
        int i = 70 * s + j;
        logic [63:0] current = (i < TRACK_WORDS) ? decisions[track][i] : 64'd0;
        logic [63:0] previous = (i > 0) ? decisions[track][i-1] : 64'd0;
        logic [63:0] expected = {current[61:0], previous[63:62]};
        logic [63:0] got = bank_word(s, 7, base + j);
        if (got !== expected) fail($sformatf("track %0d slice %0d region word %0d: %h expected %h", track, s, j, got, expected));
      end
    end
  endtask

  // TAPS
  task automatic load_taps();
    for (int t = 0; t < TAPS; t++) taps[t] = 14'($urandom);
    send_word({OP_LOAD_TAPS, 56'd0}, 0);
    for (int w = 0; w < 10; w++) begin
      logic [63:0] word = 0;
      for (int f = 0; f < 4; f++) word[16*f +: 16] = {2'b00, taps[4*w+f]};
      send_word(word, w == 9);
    end
    end_words();
    expect_word(KIND_RESPONSE | OP_LOAD_TAPS, CODE_OK);
  endtask

  task automatic read_taps(int s);
    logic [63:0] word;
    logic        last;
    command(OP_READ_TAPS, 56'(s));
    expect_word(KIND_RESPONSE | OP_READ_TAPS, CODE_OK, -1, -1, 40000, 0);
    for (int w = 0; w < 10; w++) begin
      next_response(word, last);
      if (last != (w == 9)) fail("tap word tlast");
      for (int f = 0; f < 4; f++) begin
        logic [15:0] expected = {{2{taps[4*w+f][13]}}, taps[4*w+f]};
        if (word[16*f +: 16] != expected) fail($sformatf("slice %0d tap %0d: %h expected %h", s, 4*w+f, word[16*f +: 16], expected));
      end
    end
  endtask

  function automatic logic [13:0] sat14(int v);
    if (v > 8191) return 14'd8191;
    if (v < -8192) return 14'h2000;
    return 14'(v);
  endfunction

  // ADAPT: the stand-in changes each slice's taps by a known amount, then the top averages them
  longint adapt_start;
  longint adapt_event;
  longint adapt_response;
  task automatic adapt(int mask, int step);
    logic [13:0] expected [TAPS];
    for (int t = 0; t < TAPS; t++) begin
      int sum = 0;
      for (int s = 0; s < SLICES; s++) sum += $signed(sat14($signed(taps[t]) + ((s + 1) * (t + 3) * (step + 1)) % 97 - 48));
      expected[t] = 14'((sum + 4) >>> 3);
    end
    send_word({OP_ADAPT, 44'd0, 4'(step), 4'd0, 4'(mask)}, 1);
    adapt_start = cycle + 1;
    end_words();
    exp_running = 1;
    expect_word(KIND_PASS_END, CODE_OK);
    adapt_event = cycle;
    exp_running = 0;
    expect_word(KIND_RESPONSE | OP_ADAPT, CODE_OK);
    adapt_response = cycle;
    $display("ADAPT pass: event %0d cycles, response %0d cycles after the command", adapt_event - adapt_start, adapt_response - adapt_start);
    for (int t = 0; t < TAPS; t++) begin
      taps[t] = expected[t];
      for (int s = 0; s < SLICES; s++)
        if (slice_tap(s, t) !== expected[t]) fail($sformatf("slice %0d tap %0d after averaging: %h expected %h", s, t, slice_tap(s, t), expected[t]));
    end
  endtask

  // COMBINE: the stand-in sends the lowest masked read's samples
  function automatic logic [35:0] weights_for(int mask);
    int q [4];
    int total = 0;
    int w [4];
    int sum = 0;
    int largest = 0;
    for (int r = 0; r < 4; r++) begin
      int o = $signed(offsets[r]);
      int a = (o < 0) ? -o : o;
      q[r] = mask[r] ? 128 - ((a > 127) ? 127 : a) : 0;
      total += q[r];
    end
    for (int r = 0; r < 4; r++) begin
      w[r] = (256 * q[r]) / total;
      sum += w[r];
      if (w[r] > w[largest]) largest = r;
    end
    w[largest] += 256 - sum;
    return {9'(w[3]), 9'(w[2]), 9'(w[1]), 9'(w[0])};
  endfunction

  task automatic combine(int mask, int mode);
    int r0 = 0;
    for (int r = 3; r >= 0; r--) if (mask[r]) r0 = r;
    for (int b = 0; b < SECTOR_POSITIONS / 4; b++) begin
      logic [31:0] beat;
      for (int j = 0; j < 4; j++) beat[8*j +: 8] = {samples[r0][4*b+j], 2'b00};
      det_expected.push_back(beat);
    end
    det_mode = mode;
    det_first = -1;
    det_count = 0;
    command(OP_COMBINE, 56'(mask));
    exp_running = 1;
    expect_quiet(20);
    exp_running = 0;
    expect_word(KIND_RESPONSE | OP_COMBINE, CODE_OK, -1, -1, 200000);
    if (det_count != SECTOR_POSITIONS / 4) fail($sformatf("%0d detector beats", det_count));
    if (slice_weights(0) != weights_for(mask) || slice_weights(7) != weights_for(mask))
      fail($sformatf("weights %h expected %h", slice_weights(0), weights_for(mask)));
    $display("COMBINE mask %0d det mode %0d: %0d beats, first to last %0d cycles", mask, mode, det_count, det_last - det_first + 1);
    if (mode == 0 && m_axis_stall == 0) $display("FIGURE cycles %0d", det_last - det_first + 1);
    if (mode == 0 && det_last - det_first + 1 > 9050) fail("detector stream slower than 9,050 cycles");
    det_mode = 0;
  endtask

  task automatic set_offsets(int o0, int o1, int o2, int o3);
    offsets[0] = 8'(o0);
    offsets[1] = 8'(o1);
    offsets[2] = 8'(o2);
    offsets[3] = 8'(o3);
    command(OP_SET_OFFSETS, {24'd0, offsets[3], offsets[2], offsets[1], offsets[0]});
    expect_word(KIND_RESPONSE | OP_SET_OFFSETS, CODE_OK);
  endtask

  // RESETS
  task automatic core_reset(int cycles);
    int opened;
    #($urandom_range(1000));
    rst_n = 0;
    #1;
    if (s_axis_tready || m_axis_tvalid || det_valid) fail("port open right after rst_n fell");
    // a write already in channel 0 when rst_n falls still reaches slice 0
    @(posedge clk);
    #1;
    forbid_sample_writes = 1;
    repeat (cycles - 1) @(posedge clk);
    #($urandom_range(1000));
    rst_n = 1;
    opened = 0;
    while (!s_axis_tready) begin
      @(posedge clk);
      opened++;
      if (opened > 200) break;
    end
    $display("s_axis_tready %0d cycles after rst_n rose", opened);
    if (opened > 48) fail("ports closed longer than 48 cycles after rst_n rose");
    responses.delete();
    response_last.delete();
    det_expected.delete();
    exp_valid = 0;
    exp_loaded = 0;
    exp_armed = 0;
    exp_running = 0;
    for (int t = 0; t < TAPS; t++) taps[t] = 0;
  endtask

  task automatic channel_reset(int cycles);
    #($urandom_range(1000));
    ch_rst_n = 0;
    repeat (cycles) @(posedge ch_clk);
    #($urandom_range(1000));
    ch_rst_n = 1;
  endtask

  // SCENARIOS
  task automatic scenario_flow();
    command(OP_STATUS);
    expect_word(KIND_RESPONSE | OP_STATUS, CODE_OK);
    load_taps();
    read_taps(3);
    for (int t = 0; t < 3; t++) load_track(t);
    for (int t = 0; t < 3; t++) check_track(t);
    for (int r = 0; r < READS; r++) capture(r, r);
    $display("capture FIFO high-water mark %0d words", fifo_high_water);
    adapt(4'hF, 5);
    read_taps(0);
    read_taps(7);
    adapt(4'h5, 0);
    set_offsets(-20, 6, 31, -44);
    combine(4'b1011, 1);
    combine(4'b0100, 0);
    set_offsets(0, 0, 0, 0);
    combine(4'b0111, 2);
    set_offsets(-128, 127, 5, -5);
    m_axis_stall = 50;
    combine(4'b1111, 0);
    m_axis_stall = 0;
  endtask

  task automatic scenario_errors();
    for (int t = 0; t < 3; t++) load_track(t);
    for (int r = 0; r < 2; r++) capture(r, 3 - r);
    // unknown opcode, dropped to tlast
    send_word(64'hEE00_0000_0000_0000, 0);
    send_word(64'h1234, 0);
    send_word(64'h5678, 1);
    end_words();
    expect_word(8'h80 | 8'hEE, CODE_BAD_OPCODE);
    // one-word command without tlast
    send_word({OP_STATUS, 56'd0}, 0);
    send_word(64'h1, 1);
    end_words();
    expect_word(KIND_RESPONSE | OP_STATUS, CODE_LENGTH);
    // LOAD_TAPS cut after three words keeps them
    taps[0] = 14'h0123;
    send_word({OP_LOAD_TAPS, 56'd0}, 0);
    send_word({48'd0, 16'h0123}, 0);
    send_word(64'd0, 0);
    send_word(64'd0, 1);
    end_words();
    expect_word(KIND_RESPONSE | OP_LOAD_TAPS, CODE_LENGTH);
    if (slice_tap(5, 0) != 14'h0123) fail("tap written before the length error was lost");
    // LOAD_DECISIONS with track 3
    send_word({OP_LOAD_DECISIONS, 56'd3}, 0);
    send_word(64'd0, 1);
    end_words();
    expect_word(KIND_RESPONSE | OP_LOAD_DECISIONS, CODE_BAD_ARGUMENT);
    // LOAD_DECISIONS cut: track unmarked
    send_word({OP_LOAD_DECISIONS, 56'd1}, 0);
    for (int i = 0; i < 5; i++) send_word(64'hFFFF_FFFF_FFFF_FFFF, i == 4);
    end_words();
    exp_loaded[1] = 0;
    expect_word(KIND_RESPONSE | OP_LOAD_DECISIONS, CODE_LENGTH);
    command(OP_ADAPT, 56'h3);
    expect_word(KIND_RESPONSE | OP_ADAPT, CODE_NOT_READY);
    load_track(1);
    command(OP_ADAPT, 56'h7);
    expect_word(KIND_RESPONSE | OP_ADAPT, CODE_NOT_READY);
    command(OP_COMBINE, 56'h0);
    expect_word(KIND_RESPONSE | OP_COMBINE, CODE_NOT_READY);
    // commands while a pass runs
    send_word({OP_ADAPT, 44'd0, 4'd2, 4'd0, 4'h3}, 1);
    end_words();
    exp_running = 1;
    command(OP_STATUS);
    expect_word(KIND_RESPONSE | OP_STATUS, CODE_OK);
    command(OP_CAPTURE, 56'd2);
    expect_word(KIND_RESPONSE | OP_CAPTURE, CODE_BUSY);
    command(OP_READ_TAPS, 56'd2);
    expect_word(KIND_RESPONSE | OP_READ_TAPS, CODE_BUSY);
    send_word({OP_LOAD_TAPS, 56'd0}, 0);
    for (int w = 0; w < 10; w++) send_word(64'd0, w == 9);
    end_words();
    expect_word(KIND_RESPONSE | OP_LOAD_TAPS, CODE_BUSY);
    command(OP_COMBINE, 56'h1);
    expect_word(KIND_RESPONSE | OP_COMBINE, CODE_BUSY);
    command(OP_ABORT);
    expect_word(KIND_RESPONSE | OP_ABORT, CODE_OK);
    expect_word(KIND_PASS_END, CODE_OK);
    exp_running = 0;
    expect_word(KIND_RESPONSE | OP_ADAPT, CODE_OK);
    // responses queue while m_axis_tready is low
    force m_axis_tready = 0;
    repeat (6) begin
      send_word({OP_STATUS, 56'd0}, 1);
    end
    end_words();
    repeat (50) @(posedge clk);
    if (dut.u_response_queue.count != 4) fail("response queue does not hold four entries");
    release m_axis_tready;
    repeat (6) expect_word(KIND_RESPONSE | OP_STATUS, CODE_OK);
  endtask

  task automatic scenario_capture_ends();
    for (int t = 0; t < 3; t++) load_track(t);
    // abort in mid-capture
    new_samples(1);
    command(OP_CAPTURE, 56'd1);
    exp_armed = 1;
    expect_word(KIND_RESPONSE | OP_CAPTURE, CODE_OK);
    fork
      stream_read(1, 2, 20000);
      begin
        repeat (3000) @(posedge clk);
        command(OP_ABORT);
      end
    join
    exp_armed = 0;
    begin
      logic [63:0] word;
      logic        last;
      next_response(word, last);
      if (word[63:56] != KIND_CAPTURE_END || word[55:48] != CODE_ABORTED) fail($sformatf("abort event %h", word));
      $display("ABORT after %0d words", word[27:16]);
    end
    expect_word(KIND_RESPONSE | OP_ABORT, CODE_OK);
    // abort while armed, before the mark
    command(OP_CAPTURE, 56'd2);
    exp_armed = 1;
    expect_word(KIND_RESPONSE | OP_CAPTURE, CODE_OK);
    command(OP_CAPTURE, 56'd2);
    expect_word(KIND_RESPONSE | OP_CAPTURE, CODE_BUSY);
    command(OP_ADAPT, 56'h1);
    expect_word(KIND_RESPONSE | OP_ADAPT, CODE_NOT_READY);
    command(OP_ABORT);
    exp_armed = 0;
    expect_word(KIND_CAPTURE_END, CODE_ABORTED, 0, 2);
    expect_word(KIND_RESPONSE | OP_ABORT, CODE_OK);
    // a mark long after abort starts nothing
    stream_read(2, 0, 100);
    expect_quiet(200);
    // early mark: samples up to the mark are kept
    new_samples(0);
    command(OP_CAPTURE, 56'd0);
    exp_armed = 1;
    expect_word(KIND_RESPONSE | OP_CAPTURE, CODE_OK);
    repeat (8) @(negedge ch_clk);
    stream_read(0, 1, SECTOR_POSITIONS, 20003);
    exp_armed = 0;
    expect_word(KIND_CAPTURE_END, CODE_EARLY_MARK, (20003 + 1) / 10, 0);
    check_read_in_banks(0, (20003 + 1) / 10);
    // clean capture afterwards, decisions streamed alongside
    new_samples(3);
    command(OP_CAPTURE, 56'd3);
    exp_armed = 1;
    exp_valid[3] = 0;
    expect_word(KIND_RESPONSE | OP_CAPTURE, CODE_OK);
    fork
      stream_read(3, 3);
      begin
        repeat (200) @(posedge clk);
        load_track(2);
      end
    join
    exp_armed = 0;
    exp_valid[3] = 1;
    expect_word(KIND_CAPTURE_END, CODE_OK, WORDS, 3);
    check_read_in_banks(3);
    check_track(2);
    $display("capture FIFO high-water mark %0d words", fifo_high_water);
  endtask

  // Resets of each kind at random points of a capture, then a clean capture
  task automatic scenario_resets(int rounds);
    for (int t = 0; t < 3; t++) load_track(t);
    for (int round = 0; round < rounds; round++) begin
      int kind = round % 3;
      int r = round % 4;
      int at = (round < 3) ? SECTOR_POSITIONS - 30 + 4 * round : $urandom_range(SECTOR_POSITIONS - 1);
      new_samples(r);
      command(OP_CAPTURE, 56'(r));
      exp_armed = 1;
      exp_valid[r] = 0;
      expect_word(KIND_RESPONSE | OP_CAPTURE, CODE_OK);
      repeat (8) @(negedge ch_clk);
      fork
        stream_read(r, $urandom_range(3), at);
        if (kind == 0 && round % 2 == 0) begin
          repeat (100) @(posedge clk);
          load_track(1);
        end
      join
      $display("round %0d: %s reset after %0d samples", round, kind == 0 ? "channel" : (kind == 1 ? "core" : "both"), stream_taken);
      if (kind == 0) begin
        logic [63:0] word;
        logic        last;
        fork
          stream_read(r, 0, 2000);
          channel_reset(32 + $urandom_range(20));
        join
        // odd rounds arm again in the first cycle after the channel reset ends
        if (round % 2 == 1) begin
          forbid_sample_writes = 1;
          exp_armed = 0;
          command(OP_CAPTURE, 56'(r));
          next_response(word, last);
          if (word[63:56] != KIND_CAPTURE_END || word[55:48] != CODE_CHANNEL_RESET)
            fail($sformatf("channel reset event %h", word));
          if (responses.size() != 0 && responses[0][63:56] == (KIND_RESPONSE | OP_LOAD_DECISIONS)) begin
            next_response(word, last);
          end
          exp_armed = 1;
          expect_word(KIND_RESPONSE | OP_CAPTURE, CODE_OK);
          forbid_sample_writes = 0;
          repeat (8) @(negedge ch_clk);
          new_samples(r);
          stream_read(r, 2);
          exp_armed = 0;
          exp_valid[r] = 1;
          expect_word(KIND_CAPTURE_END, CODE_OK, WORDS, r);
          check_read_in_banks(r);
          continue;
        end
        next_response(word, last);
        forbid_sample_writes = 1;
        if (word[63:56] != KIND_CAPTURE_END || (word[55:48] != CODE_CHANNEL_RESET && word[55:48] != CODE_OK))
          fail($sformatf("channel reset event %h", word));
        exp_armed = 0;
        if (word[55:48] == CODE_OK) exp_valid[r] = 1;
        if (responses.size() != 0) begin
          next_response(word, last);
          if (word[63:56] != (KIND_RESPONSE | OP_LOAD_DECISIONS)) fail("decision load response");
        end
        repeat (100) @(posedge clk);
      end else if (kind == 1) begin
        fork
          core_reset(32 + $urandom_range(20));
          stream_read(r, 0, 3000);
        join
        for (int t = 0; t < 3; t++) load_track(t);
      end else begin
        fork
          core_reset(32 + $urandom_range(20));
          channel_reset(32 + $urandom_range(20));
          stream_read(r, 0, 3000);
        join
        for (int t = 0; t < 3; t++) load_track(t);
      end
      command(OP_STATUS);
      expect_word(KIND_RESPONSE | OP_STATUS, CODE_OK);
      forbid_sample_writes = 0;
      capture(r, $urandom_range(3));
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "flow";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int r = 0; r < READS; r++) offsets[r] = 0;
    // both resets together from the power-up state
    repeat (4) @(posedge clk);
    started = 1;
    repeat (36) @(posedge clk);
    #($urandom_range(1000));
    ch_rst_n = 1;
    #($urandom_range(2000));
    rst_n = 1;
    begin
      int opened = 0;
      while (!s_axis_tready && opened < 200) begin
        @(posedge clk);
        opened++;
      end
      $display("s_axis_tready %0d cycles after rst_n rose", opened);
      if (opened > 48) fail("ports closed longer than 48 cycles after rst_n rose");
    end
    case (test)
      "flow": scenario_flow();
      "errors": scenario_errors();
      "capture_ends": scenario_capture_ends();
      "resets": scenario_resets(12);
      default: fail("unknown test");
    endcase
    repeat (100) @(posedge clk);
    if (responses.size() != 0) fail($sformatf("%0d responses left over", responses.size()));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2000000000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
