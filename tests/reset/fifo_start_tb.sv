// Capture FIFO start states: a side that is not reset itself must still resume with zero pointers.
`timescale 1ns/1ps

module fifo_start_tb;

  localparam int RESET_CYCLES = 34;          // in cycles of the reset's own clock
  localparam int CAPTURE_DELAY = 16;         // ch_rst_n rise to the CAPTURE after a channel reset
  localparam int ARMING_CH_CYCLES = 12;      // CAPTURE response to the first sector beat
  localparam int PREAMBLE_BEATS = 5;         // valid beats ahead of the sync mark
  localparam int WAIT_CYCLES = 400;          // longest wait for a response
  localparam int END_WAIT_CYCLES = 2000;     // last sector beat to the capture-end event
  localparam int SECTOR_SAMPLES = 35840;
  localparam int SECTOR_WORDS = 3584;
  localparam int SLICE_WORDS = 448;
  localparam int SAMPLE_BANKS = 7;
  localparam int FIFO_DEPTH = 8;
  localparam logic [3:0] MARK = 4'b1010;     // starts the sector at lane 1
  localparam int MARK_LANE = 1;
  localparam int SECTOR_BEATS = (SECTOR_SAMPLES + MARK_LANE + 3) / 4;
  localparam int GAP_PERIOD = 61;            // every 61st sector beat has ch_valid low
  localparam logic [31:0] SEED = 32'h2545_f491;
  localparam logic [59:0] STALE = 60'ha5a_5a5a_5a5a_5a50;

  localparam logic [7:0] CAPTURE = 8'h04;
  localparam logic [7:0] CAPTURE_RESPONSE = 8'h84;
  localparam logic [7:0] CAPTURE_END = 8'hC0;

  // CLOCKS
  logic clk = 1'b0;
  logic ch_clk = 1'b0;
  int   cycle = 0;
  int   ch_cycle = 0;

  always #0.625 clk = ~clk;
  always begin
    #0.667 ch_clk = 1'b1;
    #0.6663 ch_clk = 1'b0;
  end
  always @(posedge clk) cycle++;
  always @(posedge ch_clk) ch_cycle++;

  // DUT
  logic        rst_n = 1'b1;
  logic        ch_rst_n = 1'b1;
  logic [23:0] ch_sample = '0;
  logic        ch_valid = 1'b0;
  logic [3:0]  ch_sector = '0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [31:0] det_data;
  wire         det_valid;
  wire  [35:0] scan_out;

  petrel_mrc dut (
    .clk(clk), .rst_n(rst_n), .ch_clk(ch_clk), .ch_rst_n(ch_rst_n),
    .ch_sample(ch_sample), .ch_valid(ch_valid), .ch_sector(ch_sector),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .det_data(det_data), .det_valid(det_valid), .det_ready(1'b1),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(36'd0), .scan_out(scan_out)
  );

  // START STATE
  // Start states 1 and 2 power the channel side up waiting for a release, with a write pointer whose
  // Gray code is not that of its binary, and reset the core alone. Start state 3 does the same to the
  // core side and resets the channel alone. The deposits are released before the first clock edge.
  int    start = 0;
  int    read = 0;
  string start_name;

  initial begin
    if (!$value$plusargs("start=%d", start) || start < 1 || start > 3)
      $fatal(1, "FIFO-START FAIL: +start=1, 2 or 3 is needed");
    read = start;
    case (start)
      1: start_name = "start 1 (channel side WAITING, write pointer 13, Gray 1001)";
      2: start_name = "start 2 (channel side WAITING, write pointer 8, Gray 0011)";
      default: start_name = "start 3 (core side WAITING, read pointer 11, Gray 0000)";
    endcase

    if (start < 3) begin
      force dut.u_capture_fifo.u_channel_handshake.state = dut.u_capture_fifo.u_channel_handshake.WAITING;
      force dut.u_capture_fifo.u_channel_handshake.halt = 1'b1;
      force dut.u_capture_fifo.u_channel_handshake.ready = 1'b1;
      force dut.u_capture_fifo.write_binary = start == 1 ? 4'd13 : 4'd8;
      force dut.u_capture_fifo.write_gray = start == 1 ? 4'b1001 : 4'b0011;
    end else begin
      force dut.u_capture_fifo.u_core_handshake.state = dut.u_capture_fifo.u_core_handshake.WAITING;
      force dut.u_capture_fifo.u_core_handshake.halt = 1'b1;
      force dut.u_capture_fifo.u_core_handshake.ready = 1'b1;
      force dut.u_capture_fifo.read_binary = 4'd11;
      force dut.u_capture_fifo.read_gray = 4'b0000;
      // Both reset synchronizers power up released, as they would with rst_n high from the start
      force dut.u_core_reset_sync.stage_1 = 1'b1;
      force dut.u_core_reset_sync.stage_2 = 1'b1;
      force dut.u_output_reset_sync.stage_1 = 1'b1;
      force dut.u_output_reset_sync.stage_2 = 1'b1;
    end

    #0.3;
    if (start < 3) begin
      release dut.u_capture_fifo.u_channel_handshake.state;
      release dut.u_capture_fifo.u_channel_handshake.halt;
      release dut.u_capture_fifo.u_channel_handshake.ready;
      release dut.u_capture_fifo.write_binary;
      release dut.u_capture_fifo.write_gray;
    end else begin
      release dut.u_capture_fifo.u_core_handshake.state;
      release dut.u_capture_fifo.u_core_handshake.halt;
      release dut.u_capture_fifo.u_core_handshake.ready;
      release dut.u_capture_fifo.read_binary;
      release dut.u_capture_fifo.read_gray;
      release dut.u_core_reset_sync.stage_1;
      release dut.u_core_reset_sync.stage_2;
      release dut.u_output_reset_sync.stage_1;
      release dut.u_output_reset_sync.stage_2;
    end
  end

  // Old FIFO words. In start state 1 they carry a tag that the core ignores, so a capture that misses
  // a word never ends. In the others they look like sample words and land in the read.
  function automatic logic [63:0] stale_word(int index);
    int state;
    void'($value$plusargs("start=%d", state));
    return {state == 1 ? 4'hf : 4'h0, STALE | 60'(index)};
  endfunction

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : stale_words
    initial begin
      force dut.u_capture_fifo.memory[i] = stale_word(i);
      #0.3 release dut.u_capture_fifo.memory[i];
    end
  end

  // RESULTS
  int errors = 0;

  function automatic void fail(string check, string message);
    errors++;
    if (errors <= 10) $display("FIFO-START FAIL %s: %s: %s", start_name, check, message);
  endfunction

  // Deposits still in place after their release
  initial begin
    #0.5;
    if (start < 3) begin
      if (dut.u_capture_fifo.u_channel_handshake.state !== 3'd3 || dut.u_capture_fifo.u_channel_handshake.halt !== 1'b1
          || dut.u_capture_fifo.u_channel_handshake.ready !== 1'b1
          || dut.u_capture_fifo.write_binary !== (start == 1 ? 4'd13 : 4'd8)
          || dut.u_capture_fifo.write_gray !== (start == 1 ? 4'b1001 : 4'b0011))
        fail("deposit", $sformatf("channel side holds state %b halt %b ready %b, write pointer %b Gray %b",
                                  dut.u_capture_fifo.u_channel_handshake.state, dut.u_capture_fifo.u_channel_handshake.halt,
                                  dut.u_capture_fifo.u_channel_handshake.ready, dut.u_capture_fifo.write_binary,
                                  dut.u_capture_fifo.write_gray));
    end else begin
      if (dut.u_capture_fifo.u_core_handshake.state !== 3'd3 || dut.u_capture_fifo.u_core_handshake.halt !== 1'b1
          || dut.u_capture_fifo.u_core_handshake.ready !== 1'b1 || dut.u_capture_fifo.read_binary !== 4'd11
          || dut.u_capture_fifo.read_gray !== 4'b0000 || dut.core_reset_n !== 1'b1)
        fail("deposit", $sformatf("core side holds state %b halt %b ready %b, read pointer %b Gray %b, core reset %b",
                                  dut.u_capture_fifo.u_core_handshake.state, dut.u_capture_fifo.u_core_handshake.halt,
                                  dut.u_capture_fifo.u_core_handshake.ready, dut.u_capture_fifo.read_binary,
                                  dut.u_capture_fifo.read_gray, dut.core_reset_n));
    end
    if (dut.u_capture_fifo.memory[FIFO_DEPTH - 1] !== stale_word(FIFO_DEPTH - 1))
      fail("deposit", $sformatf("FIFO word %0d holds %h", FIFO_DEPTH - 1, dut.u_capture_fifo.memory[FIFO_DEPTH - 1]));
  end

  // SIDE WITHOUT A RESET
  // Its synchronized reset must stay released, or the start state would be cleared by a reset after all.
  // The channel synchronizer starts unknown in start states 1 and 2 and is released from its second edge.
  bit released = 1'b1;

  always @(negedge ch_clk) begin
    if (start < 3 && ch_cycle >= 2 && released && dut.channel_reset_n !== 1'b1) begin
      released = 1'b0;
      fail("channel reset", $sformatf("channel side reset %b at ch_clk cycle %0d", dut.channel_reset_n, ch_cycle));
    end
  end

  always @(negedge clk) begin
    if (start == 3 && released && dut.core_reset_n !== 1'b1) begin
      released = 1'b0;
      fail("core reset", $sformatf("core reset %b at clk cycle %0d", dut.core_reset_n, cycle));
    end
  end

  // POINTERS AT THE END OF THE HANDSHAKE
  // Sampled mid-cycle at the first cycle each side runs, before anything is written or read.
  bit channel_ran = 1'b0;
  bit core_ran = 1'b0;

  always @(negedge ch_clk) begin
    if (!channel_ran && dut.u_capture_fifo.ch_running === 1'b1) begin
      channel_ran = 1'b1;
      $display("channel side running at ch_clk cycle %0d with write pointer %0d, Gray %b", ch_cycle,
               dut.u_capture_fifo.write_binary, dut.u_capture_fifo.write_gray);
      if (dut.u_capture_fifo.write_binary !== '0 || dut.u_capture_fifo.write_gray !== '0)
        fail("write pointer after the handshake", $sformatf("binary %0d, Gray %b, expected zero",
                                                            dut.u_capture_fifo.write_binary, dut.u_capture_fifo.write_gray));
    end
  end

  always @(negedge clk) begin
    if (!core_ran && dut.u_capture_fifo.core_running === 1'b1) begin
      core_ran = 1'b1;
      $display("core side running at clk cycle %0d with read pointer %0d, Gray %b", cycle,
               dut.u_capture_fifo.read_binary, dut.u_capture_fifo.read_gray);
      if (dut.u_capture_fifo.read_binary !== '0 || dut.u_capture_fifo.read_gray !== '0)
        fail("read pointer after the handshake", $sformatf("binary %0d, Gray %b, expected zero",
                                                           dut.u_capture_fifo.read_binary, dut.u_capture_fifo.read_gray));
    end
  end

  // RESPONSES
  logic [63:0] words [$];

  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1) words.push_back(m_axis_tdata);
    else if (m_axis_tvalid !== 1'b0 && rst_n === 1'b1 && cycle > RESET_CYCLES + 48)
      fail("m_axis", $sformatf("m_axis_tvalid is %b", m_axis_tvalid));
  end

  task automatic next_word(input int limit, output logic [63:0] word, output bit found);
    found = 1'b0;
    for (int wait_count = 0; wait_count < limit; wait_count++) begin
      if (words.size() > 0) begin
        word = words.pop_front();
        found = 1'b1;
        return;
      end
      @(negedge clk);
    end
  endtask

  // SECTOR
  logic [5:0] samples [SECTOR_SAMPLES];
  logic [31:0] random_state = SEED;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [63:0] sector_word(int index);
    logic [63:0] word;
    word = '0;
    for (int j = 0; j < 10; j++) word[6 * j +: 6] = samples[10 * index + j];
    return word;
  endfunction

  // The beat with the mark is beat 0; the lanes ahead of the mark and past the last sample carry noise.
  task automatic drive_sector();
    int beat;
    beat = 0;
    for (int preamble = 0; preamble < PREAMBLE_BEATS; preamble++) begin
      @(negedge ch_clk);
      ch_sample = 24'(random_word());
      ch_valid = 1'b1;
      ch_sector = 4'd0;
    end
    while (beat < SECTOR_BEATS) begin
      @(negedge ch_clk);
      ch_sample = 24'(random_word());
      ch_sector = 4'd0;
      if (beat > 0 && beat % GAP_PERIOD == 0 && ch_valid) begin
        ch_valid = 1'b0;
        continue;
      end
      ch_valid = 1'b1;
      if (beat == 0) ch_sector = MARK;
      for (int lane = 0; lane < 4; lane++) begin
        int position;
        position = 4 * beat + lane - MARK_LANE;
        if (position >= 0 && position < SECTOR_SAMPLES) ch_sample[6 * lane +: 6] = samples[position];
      end
      beat++;
    end
    @(negedge ch_clk);
    ch_valid = 1'b0;
    ch_sample = '0;
  endtask

  // BANKS
  `define SLICE_BANKS(S) \
    S: case (bank) \
      0: word = dut.u_slice_``S``.u_bank_0.u_ram.mem[address]; \
      1: word = dut.u_slice_``S``.u_bank_1.u_ram.mem[address]; \
      2: word = dut.u_slice_``S``.u_bank_2.u_ram.mem[address]; \
      3: word = dut.u_slice_``S``.u_bank_3.u_ram.mem[address]; \
      4: word = dut.u_slice_``S``.u_bank_4.u_ram.mem[address]; \
      5: word = dut.u_slice_``S``.u_bank_5.u_ram.mem[address]; \
      default: word = dut.u_slice_``S``.u_bank_6.u_ram.mem[address]; \
    endcase

  function automatic logic [63:0] bank_word(int slice, int bank, int address);
    logic [63:0] word;
    case (slice)
      `SLICE_BANKS(0)
      `SLICE_BANKS(1)
      `SLICE_BANKS(2)
      `SLICE_BANKS(3)
      `SLICE_BANKS(4)
      `SLICE_BANKS(5)
      `SLICE_BANKS(6)
      `SLICE_BANKS(7)
      default: word = 'x;
    endcase
    return word;
  endfunction

  `undef SLICE_BANKS

  task automatic check_read();
    int wrong;
    wrong = 0;
    for (int index = 0; index < SECTOR_WORDS; index++) begin
      int slice, word_in_slice, bank, address;
      logic [63:0] expected, found;
      slice = index / SLICE_WORDS;
      word_in_slice = index % SLICE_WORDS;
      bank = (word_in_slice + read) % SAMPLE_BANKS;
      address = 64 * read + word_in_slice / SAMPLE_BANKS;
      expected = sector_word(index);
      found = bank_word(slice, bank, address);
      if (found !== expected) begin
        if (wrong == 0)
          fail("read in the banks", $sformatf("read %0d word %0d (slice %0d bank %0d address %0d) is %h, expected %h",
                                              read, index, slice, bank, address, found, expected));
        wrong++;
      end
    end
    if (wrong > 0) $display("%0d of %0d words of read %0d wrong", wrong, SECTOR_WORDS, read);
    else $display("read %0d: %0d words match in the banks", read, SECTOR_WORDS);
  endtask

  // COMMANDS
  task automatic send(input logic [63:0] word);
    bit taken;
    s_axis_tdata = word;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b1;
    for (int wait_count = 0; ; wait_count++) begin
      if (wait_count > WAIT_CYCLES) begin
        fail("CAPTURE", $sformatf("not taken in %0d clk cycles", WAIT_CYCLES));
        break;
      end
      #0.3;
      taken = s_axis_tready === 1'b1;
      @(negedge clk);
      if (taken) break;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  // SEQUENCE
  initial begin
    #40000;
    fail("time-out", "40 us");
    $fatal(1, "FIFO-START FAIL %s: time-out", start_name);
  end

  initial begin
    logic [63:0] word;
    bit found;
    int sector_end;

    for (int i = 0; i < SECTOR_SAMPLES; i++) samples[i] = 6'(random_word());
    if (start < 3) rst_n = 1'b0;
    else ch_rst_n = 1'b0;

    // Reset, then the CAPTURE
    if (start < 3) begin
      wait (cycle >= RESET_CYCLES);
      @(negedge clk);
      rst_n = 1'b1;
    end else begin
      wait (ch_cycle >= RESET_CYCLES);
      @(negedge ch_clk);
      ch_rst_n = 1'b1;
      repeat (CAPTURE_DELAY) @(negedge clk);
    end
    send({CAPTURE, 54'd0, 2'(read)});

    next_word(WAIT_CYCLES, word, found);
    if (!found) fail("CAPTURE response", $sformatf("none within %0d clk cycles", WAIT_CYCLES));
    else if (word[63:56] !== CAPTURE_RESPONSE || word[55:48] !== 8'd0)
      fail("CAPTURE response", $sformatf("word %h, expected kind 84 and code 0", word));
    else $display("CAPTURE of read %0d answered at clk cycle %0d", read, cycle);

    repeat (ARMING_CH_CYCLES) @(negedge ch_clk);
    drive_sector();
    sector_end = cycle;

    next_word(END_WAIT_CYCLES, word, found);
    if (!found) begin
      $display("the core had written %0d words", dut.u_capture_writer.words_written);
      fail("capture end", $sformatf("no capture-end event %0d clk cycles after the sector", END_WAIT_CYCLES));
    end else begin
      $display("capture-end event %h at clk cycle %0d, %0d cycles after the sector", word, cycle, cycle - sector_end);
      if (word[63:56] !== CAPTURE_END || word[55:48] !== 8'd0 || word[27:16] !== 12'(SECTOR_WORDS) || word[1:0] !== 2'(read))
        fail("capture end", $sformatf("word %h, expected kind c0, code 0, %0d words, read %0d", word, SECTOR_WORDS, read));
    end

    repeat (20) @(negedge clk);
    check_read();
    while (words.size() > 0) fail("m_axis", $sformatf("unexpected word %h", words.pop_front()));

    if (errors > 0) $fatal(1, "FIFO-START FAIL %s: %0d errors", start_name, errors);
    $display("FIFO-START PASS %s: read %0d captured and in the banks, %0d clk cycles", start_name, read, cycle);
    $finish;
  end

endmodule
