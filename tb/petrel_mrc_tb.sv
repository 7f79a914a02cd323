`timescale 1ns / 1ps

module petrel_mrc_tb;
  import mrc_pkg::*;

  localparam int BEATS = SECTOR_POSITIONS / 4;       // 8960 channel and detector beats
  localparam int CHECK_BEATS = 16;
  localparam int RESET_CYCLES = 32;                   // minimum reset length of each clock
  localparam int RESET_SETTLE = 48;                   // rst_n rise to the ports taking transfers
  localparam int ARMING_CH_CYCLES = 8;
  localparam string CASES = "tests/cases";
  localparam logic [7:0] REVISION = `EXPECTED_REVISION;  // STATUS bits 15:8 with code OK

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ch_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ch_rst_n = 1'b1;
  real clk_period = 1.25;
  real ch_high = 0.667;
  real ch_low = 0.666;
  longint unsigned cycle = 0;
  longint unsigned ch_cycle = 0;
  int join_count[16];                // branches finished at each fork site

  // DUT PORTS
  logic [23:0] ch_sample = '0;
  logic ch_valid = 1'b0;
  logic [3:0] ch_sector = '0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic [31:0] det_data;
  logic det_valid;
  logic det_ready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  petrel_mrc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ch_clk(ch_clk),
    .ch_rst_n(ch_rst_n),
    .ch_sample(ch_sample),
    .ch_valid(ch_valid),
    .ch_sector(ch_sector),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .det_data(det_data),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  bit failed = 1'b0;
  bit junk_headers = 1'b0;                            // random data in header bits no field uses

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL %s: %s (at %0.3f ns, clk cycle %0d)", test_name, message, $realtime, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(string message);
    $display("NOTE %s: %s", test_name, message);
  endfunction

  // RANDOM NUMBERS
  // A private xorshift generator keeps every run identical across simulators.
  bit [31:0] random_state = 32'h1;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int permille);
    return random_below(1000) < permille;
  endfunction

  function automatic logic [63:0] random_64();
    return {random_word(), random_word()};
  endfunction

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ch_clk) ch_cycle <= ch_cycle + 1;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // CASE DATA
  logic [24:0] read_beats [0:READS*BEATS-1];
  logic [64:0] channel_tracks [0:3*TRACK_WORDS-1];
  logic [64:0] alternate_tracks [0:3*TRACK_WORDS-1];
  logic [32:0] setup_words [0:5];
  logic [16:0] taps_initial [0:TAPS-1];
  logic [16:0] taps_after [0:3*TAPS-1];              // averaged taps after passes 1 to 3
  logic [32:0] expected_output [0:BEATS-1];
  logic [32:0] check_words [0:2*CHECK_BEATS];

  string scenario = "";
  logic [31:0] scenario_offsets;
  logic [3:0] scenario_mask;
  logic [3:0] scenario_step;
  int scenario_passes;
  int scenario_tracks;                                 // 0 channel, 1 ones_neighbours, 2 alternate_then_channel
  bit scenario_full;

  // Every array is one bit wider than its data and filled with ones first, so a short file shows.
  task automatic check_loaded(input string file, input bit top_bit);
    if (top_bit !== 1'b0) fail({"case file too short or missing: ", file});
  endtask

  // the four reads of channel/ or of a case with its own reads
  task automatic load_reads(input string folder);
    string file;
    for (int i = 0; i < READS * BEATS; i++) read_beats[i] = '1;
    for (int r = 0; r < READS; r++) begin
      file = $sformatf("%s/%s/read%0d.hex", CASES, folder, r);
      $readmemh(file, read_beats, r * BEATS, r * BEATS + BEATS - 1);
      check_loaded(file, read_beats[r * BEATS][24] | read_beats[r * BEATS + BEATS - 1][24]);
    end
  endtask

  task automatic load_channel();
    string file;
    for (int i = 0; i < 3 * TRACK_WORDS; i++) begin
      channel_tracks[i] = '1;
      alternate_tracks[i] = '1;
    end
    load_reads("channel");
    for (int t = 0; t < 3; t++) begin
      file = $sformatf("%s/channel/track%0d.hex", CASES, t);
      $readmemh(file, channel_tracks, t * TRACK_WORDS, t * TRACK_WORDS + TRACK_WORDS - 1);
      check_loaded(file, channel_tracks[t * TRACK_WORDS][64] | channel_tracks[t * TRACK_WORDS + TRACK_WORDS - 1][64]);
      file = $sformatf("%s/alternate/track%0d.hex", CASES, t);
      $readmemh(file, alternate_tracks, t * TRACK_WORDS, t * TRACK_WORDS + TRACK_WORDS - 1);
      check_loaded(file, alternate_tracks[t * TRACK_WORDS][64] | alternate_tracks[t * TRACK_WORDS + TRACK_WORDS - 1][64]);
    end
  endtask

  task automatic read_scenario(input string name);
    string file;
    scenario = name;
    for (int i = 0; i < 6; i++) setup_words[i] = '1;
    file = {CASES, "/", name, "/setup.hex"};
    $readmemh(file, setup_words);
    check_loaded(file, setup_words[5][32]);
    scenario_offsets = setup_words[0][31:0];
    scenario_mask = setup_words[1][3:0];
    scenario_step = setup_words[2][3:0];
    scenario_passes = int'(setup_words[3][31:0]);
    scenario_tracks = int'(setup_words[4][31:0]);
    scenario_full = setup_words[5][31:0] == 0;
    if (scenario_passes > 3) fail($sformatf("scenario %s has %0d passes, the bench keeps 3", name, scenario_passes));

    for (int i = 0; i < TAPS; i++) taps_initial[i] = '1;
    file = {CASES, "/", name, "/taps_init.hex"};
    $readmemh(file, taps_initial);
    check_loaded(file, taps_initial[TAPS - 1][16]);
    for (int n = 1; n <= scenario_passes; n++) begin
      for (int i = 0; i < TAPS; i++) taps_after[(n - 1) * TAPS + i] = '1;
      file = $sformatf("%s/%s/taps_pass%0d.hex", CASES, name, n);
      $readmemh(file, taps_after, (n - 1) * TAPS, n * TAPS - 1);
      check_loaded(file, taps_after[n * TAPS - 1][16]);
    end
    for (int i = 0; i <= 2 * CHECK_BEATS; i++) check_words[i] = '1;
    file = {CASES, "/", name, "/check.hex"};
    $readmemh(file, check_words);
    check_loaded(file, check_words[2 * CHECK_BEATS][32]);
    if (scenario_full) begin
      for (int i = 0; i < BEATS; i++) expected_output[i] = '1;
      file = {CASES, "/", name, "/output.hex"};
      $readmemh(file, expected_output);
      check_loaded(file, expected_output[BEATS - 1][32]);
    end
  endtask

  function automatic logic [5:0] sector_sample(int read, int position);
    logic [23:0] beat;
    beat = read_beats[read * BEATS + position / 4][23:0];
    return beat[6 * (position % 4) +: 6];
  endfunction

  function automatic logic [63:0] track_word(int set, int track, int index);
    if (set == 1 && track > 0) return '1;             // neighbours all +1
    if (set == 2) return alternate_tracks[track * TRACK_WORDS + index][63:0];
    return channel_tracks[track * TRACK_WORDS + index][63:0];
  endfunction

  // BENCH VIEW OF THE FLAGS
  logic [3:0] valid_reads = '0;
  logic [2:0] loaded_tracks = '0;
  bit capture_on = 1'b0;
  bit pass_on = 1'b0;
  int capture_read = 0;
  logic [15:0] taps_now [0:TAPS-1];                   // taps every slice should hold

  task automatic clear_flags();
    valid_reads = '0;
    loaded_tracks = '0;
    capture_on = 1'b0;
    pass_on = 1'b0;
    for (int i = 0; i < TAPS; i++) taps_now[i] = '0;
  endtask

  // A decision load unmarks its track as soon as its header is taken and not refused, even if the packet is cut
  // at the header.
  function automatic void start_decision_load(int track);
    if (!pass_on && track < 3) loaded_tracks[track] = 1'b0;
  endfunction

  // RESPONSE MONITOR
  typedef struct packed {
    logic [63:0] word;
    logic [63:0] cycle;
    logic [31:0] number;
  } packet_t;

  packet_t responses [$];
  packet_t events [$];
  logic [639:0] payloads [$];                          // READ_TAPS data words, word i in bits 64i+63:64i
  packet_t building;
  logic [639:0] building_payload;
  int payload_left = 0;
  int unsigned packet_count = 0;
  bit watch_ports = 1'b0;                              // set once the power-on reset has acted
  bit watch_reset = 1'b0;

  function automatic string code_name(logic [7:0] code);
    case (code)
      CODE_OK: return "OK";
      CODE_BUSY: return "BUSY";
      CODE_BAD_OPCODE: return "BAD_OPCODE";
      CODE_LENGTH: return "LENGTH";
      CODE_BAD_ARGUMENT: return "BAD_ARGUMENT";
      CODE_NOT_READY: return "NOT_READY";
      CODE_EARLY_MARK: return "EARLY_MARK";
      CODE_CHANNEL_RESET: return "CHANNEL_RESET";
      CODE_ABORTED: return "ABORTED";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  function automatic void take_word(logic [63:0] data, logic last);
    logic [7:0] kind;
    if (payload_left > 0) begin
      building_payload[64 * (10 - payload_left) +: 64] = data;
      payload_left--;
      if (last !== (payload_left == 0))
        fail($sformatf("READ_TAPS data word %0d has tlast %b", 9 - payload_left, last));
      if (payload_left == 0) begin
        responses.push_back(building);
        payloads.push_back(building_payload);
      end
      return;
    end
    kind = data[63:56];
    building = '0;
    building.word = data;
    building.cycle = cycle;
    building.number = packet_count;
    packet_count++;
    if (kind == KIND_CAPTURE_END || kind == KIND_PASS_END) begin
      if (last !== 1'b1) fail($sformatf("event %016h without tlast", data));
      events.push_back(building);
    end else if (kind[7]) begin
      if (kind == (KIND_RESPONSE | OP_READ_TAPS) && data[55:48] == CODE_OK) begin
        if (last !== 1'b0) fail("READ_TAPS response with tlast on its first word");
        payload_left = 10;
      end else begin
        if (last !== 1'b1) fail($sformatf("response %016h without tlast", data));
        responses.push_back(building);
      end
    end else begin
      fail($sformatf("m_axis word %016h has no response or event kind", data));
    end
  endfunction

  always @(posedge clk) begin
    if (watch_ports && rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      take_word(m_axis_tdata, m_axis_tlast);
  end

  // +trace prints every word on s_axis and m_axis
  bit trace = 1'b0;

  always @(posedge clk) begin
    if (trace && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
      $display("TRACE %0d s_axis %016h%s", cycle, s_axis_tdata, s_axis_tlast ? " last" : "");
    if (trace && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      $display("TRACE %0d m_axis %016h%s", cycle, m_axis_tdata, m_axis_tlast ? " last" : "");
  end

  // PORT RULES
  logic m_waiting = 1'b0;
  logic [64:0] m_held;
  logic det_waiting = 1'b0;
  logic [31:0] det_held;

  always @(posedge clk) begin
    if (watch_reset && rst_n === 1'b0) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready is not low while rst_n is low");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is not low while rst_n is low");
      if (det_valid !== 1'b0) fail("det_valid is not low while rst_n is low");
    end
    if (watch_ports && rst_n === 1'b1) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, det_valid}))
        fail($sformatf("unknown handshake output: s_axis_tready %b m_axis_tvalid %b det_valid %b",
                       s_axis_tready, m_axis_tvalid, det_valid));
      if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tlast})) fail("unknown m_axis word");
      if (det_valid && $isunknown(det_data)) fail("unknown det_data");
      if (m_waiting && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== m_held))
        fail($sformatf("m_axis word %016h changed or dropped before m_axis_tready", m_held[63:0]));
      if (det_waiting && (det_valid !== 1'b1 || det_data !== det_held))
        fail($sformatf("det beat %08h changed or dropped before det_ready", det_held));
    end
    m_waiting <= watch_ports && rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    m_held <= {m_axis_tlast, m_axis_tdata};
    det_waiting <= watch_ports && rst_n === 1'b1 && det_valid === 1'b1 && det_ready !== 1'b1;
    det_held <= det_data;
  end

  // SCAN DATA
  // Random scan data with scan_en low must leave every functional result unchanged.
  bit [31:0] scan_random = 32'h2545f491;

  always @(negedge clk) begin
    scan_random ^= scan_random << 13;
    scan_random ^= scan_random >> 17;
    scan_random ^= scan_random << 5;
    scan_in[SCAN_LANES-1:0] <= scan_random;
  end

  // DETECTOR STREAM
  localparam int DET_HIGH = 0;
  localparam int DET_LOW_1000 = 1;
  localparam int DET_TOGGLE = 2;
  localparam int DET_RANDOM = 3;
  localparam int DET_LOW = 4;
  localparam int DET_MOSTLY = 5;                     // random, high seven cycles in eight

  int det_pattern = DET_HIGH;
  bit det_expect = 1'b0;                               // a final pass is allowed to send beats
  int det_count = 0;
  logic [31:0] det_checksum = '0;
  longint unsigned det_first_cycle = 0;
  longint unsigned det_last_cycle = 0;
  longint unsigned det_low_start = 0;

  function automatic string beat_difference(int beat, logic [31:0] expected, logic [31:0] got);
    for (int j = 0; j < 4; j++)
      if (expected[8 * j +: 8] !== got[8 * j +: 8])
        return $sformatf("scenario %s, det beat %0d: sample %0d (slice %0d) expected %0d got %0d (beat expected %08h got %08h)",
                         scenario, beat, 4 * beat + j, (4 * beat + j) / SLICE_POSITIONS,
                         $signed(expected[8 * j +: 8]), $signed(got[8 * j +: 8]), expected, got);
    return $sformatf("scenario %s, det beat %0d expected %08h got %08h", scenario, beat, expected, got);
  endfunction

  always @(posedge clk) begin
    if (watch_ports && rst_n === 1'b1 && det_valid === 1'b1 && !det_expect)
      fail($sformatf("det_valid high with no final pass running (det_data %08h)", det_data));
    if (watch_ports && rst_n === 1'b1 && det_valid === 1'b1 && det_ready === 1'b1) begin
      if (!det_expect) fail($sformatf("det beat %08h with no final pass running", det_data));
      if (det_count >= BEATS) fail($sformatf("det beat %0d beyond the sector", det_count));
      // detector range
      for (int j = 0; j < 4; j++)
        if (det_data[8 * j +: 8] === 8'h80)
          fail($sformatf("scenario %s, det beat %0d: sample %0d is -128 (beat %08h), below the detector's -127",
                         scenario, det_count, 4 * det_count + j, det_data));
      if (det_count == 0) det_first_cycle = cycle;
      det_last_cycle = cycle;
      det_checksum = {det_checksum[30:0], det_checksum[31]} ^ det_data;
      if (scenario_full) begin
        if (det_data !== expected_output[det_count][31:0])
          fail(beat_difference(det_count, expected_output[det_count][31:0], det_data));
      end else if (det_count < CHECK_BEATS) begin
        if (det_data !== check_words[1 + det_count][31:0])
          fail(beat_difference(det_count, check_words[1 + det_count][31:0], det_data));
      end else if (det_count >= BEATS - CHECK_BEATS) begin
        if (det_data !== check_words[1 + det_count - (BEATS - 2 * CHECK_BEATS)][31:0])
          fail(beat_difference(det_count, check_words[1 + det_count - (BEATS - 2 * CHECK_BEATS)][31:0], det_data));
      end
      det_count++;
    end
  end

  // Inputs of the core domain change on the falling edge, so the rising edge samples them stable under any
  // scheduling of the bench's processes.
  always @(negedge clk) begin
    case (det_pattern)
      DET_HIGH: det_ready = 1'b1;
      DET_LOW: det_ready = 1'b0;
      DET_TOGGLE: det_ready = ~det_ready;
      DET_RANDOM: det_ready = chance(700);
      DET_MOSTLY: det_ready = chance(875);
      DET_LOW_1000: begin
        if (det_low_start == 0 && det_valid === 1'b1) det_low_start = cycle;
        det_ready = det_low_start != 0 && cycle >= det_low_start + 1000;
      end
      default: det_ready = 1'b1;
    endcase
  end

  // RESPONSE READY
  localparam int M_HIGH = 0;
  localparam int M_RANDOM = 1;
  localparam int M_LOW = 2;
  int m_pattern = M_HIGH;

  always @(negedge clk) begin
    case (m_pattern)
      M_RANDOM: m_axis_tready = chance(700);
      M_LOW: m_axis_tready = 1'b0;
      default: m_axis_tready = 1'b1;
    endcase
  end

  // CHANNEL DRIVER
  localparam int CH_IDLE = 0;
  localparam int CH_SECTOR = 1;
  localparam int CH_HOLD = 2;                          // ch_valid low, sector paused

  int channel_mode = CH_IDLE;
  int sector_read = 0;
  int sector_lane = 0;
  int sector_beats = BEATS;
  int sector_next = 0;                                 // next sector beat to present
  int sector_presented = -1;                           // sector beat on the pins now
  int sector_gap = 0;                                  // permille of invalid beats inside the sector
  int sector_stop = -1;                                // pause before this beat
  int mark_beat = -1;                                  // beat with an early sync mark
  int mark_lane = 0;
  int preamble = 0;
  longint unsigned arming_ch_cycle = 0;               // no sync mark before this ch_clk cycle
  int idle_valid = 700;
  bit idle_marks = 1'b0;

  // CUT BY A CHANNEL RESET
  // The interface specification (section Resets) keeps the samples accepted up to edge R-4, where R is the first
  // ch_clk edge that sees ch_rst_n low. A fall at the time of an edge may count at that edge or the next, so both
  // counts are kept.
  int sector_samples = 0;                              // sector samples up to the beat on the pins now
  int accepted_by [5] = '{default: 0};                 // sector samples accepted up to the last five edges
  bit channel_reset_seen = 1'b0;
  real channel_reset_fall = -1.0;
  real last_ch_edge = -1.0;
  int cut_samples = -1;
  int cut_words = -1;
  int cut_words_other = -1;                            // the count if the fall counts at the other edge

  function automatic logic [3:0] random_mark();
    return 4'b0001 << random_below(4);
  endfunction

  function automatic logic [23:0] sector_data(int beat);
    logic [23:0] data;
    int position;
    data = random_word();
    for (int j = 0; j < 4; j++) begin
      position = 4 * beat + j - sector_lane;
      if (position >= 0 && position < SECTOR_POSITIONS) data[6 * j +: 6] = sector_sample(sector_read, position);
    end
    return data;
  endfunction

  always @(posedge ch_clk) begin
    logic [23:0] data;
    logic valid;
    logic [3:0] mark;
    data = random_word();
    valid = 1'b0;
    mark = random_word();

    // edge R and the words kept
    if (ch_rst_n === 1'b0 && !channel_reset_seen) begin
      cut_samples = accepted_by[3];
      cut_words = accepted_by[3] / 10;
      cut_words_other = cut_words;
      if (channel_reset_fall == $realtime) cut_words_other = accepted_by[2] / 10;
      else if (channel_reset_fall == last_ch_edge) cut_words_other = accepted_by[4] / 10;
    end
    channel_reset_seen = ch_rst_n === 1'b0;
    last_ch_edge = $realtime;
    for (int i = 4; i > 0; i--) accepted_by[i] = accepted_by[i - 1];
    accepted_by[0] = sector_samples;

    if (channel_mode == CH_SECTOR && sector_stop >= 0 && sector_next >= sector_stop) channel_mode = CH_HOLD;
    if (channel_mode == CH_SECTOR) begin
      if (sector_next == 0 && (ch_cycle < arming_ch_cycle || preamble > 0)) begin
        valid = chance(800);
        if (valid) mark = '0;
        if (ch_cycle >= arming_ch_cycle && preamble > 0) preamble--;
      end else if (chance(sector_gap)) begin
        valid = 1'b0;
      end else begin
        valid = 1'b1;
        data = sector_data(sector_next);
        mark = sector_next == 0 ? 4'b0001 << sector_lane : sector_next == mark_beat ? 4'b0001 << mark_lane : 4'b0000;
        sector_presented = sector_next;
        sector_next++;
        sector_samples = 4 * sector_next - sector_lane;
        if (sector_samples > SECTOR_POSITIONS) sector_samples = SECTOR_POSITIONS;
        if (sector_next == sector_beats) begin
          channel_mode = CH_IDLE;
        end
      end
    end else if (channel_mode == CH_IDLE) begin
      sector_samples = 0;
      valid = chance(idle_valid);
      if (valid) mark = idle_marks && chance(200) ? random_mark() : 4'b0000;
    end
    ch_sample <= data;
    ch_valid <= valid;
    ch_sector <= mark;
  end

  // Start read r's sector once arming is certain: the mark comes at least ARMING_CH_CYCLES + 1 channel cycles
  // after the CAPTURE response left.
  task automatic start_sector(input int read, input int lane = -1, input int gap = 0, input int stop = -1,
                              input int early_mark = -1);
    sector_read = read;
    sector_lane = lane < 0 ? random_below(4) : lane;
    sector_beats = (SECTOR_POSITIONS + sector_lane + 3) / 4;
    sector_next = 0;
    sector_presented = -1;
    sector_samples = 0;
    sector_gap = gap;
    sector_stop = stop;
    mark_beat = early_mark;
    mark_lane = random_below(4);
    preamble = random_below(6);
    channel_mode = CH_SECTOR;
  endtask

  // The front end stops extra beats after the current one, which keeps the tail of a cut read short.
  task automatic cut_sector(input int extra);
    if (channel_mode != CH_IDLE && sector_next + extra < sector_beats) sector_beats = sector_next + extra;
  endtask

  task automatic wait_sector_beat(input int beat);
    while (sector_presented < beat && channel_mode != CH_IDLE) @(posedge clk);
  endtask

  // COMMAND STREAM
  longint unsigned header_cycle = 0;                  // acceptance of the last packet's first word
  int unsigned core_epoch = 0;                         // counts core resets; senders stop when it moves

  function automatic logic [63:0] header(logic [7:0] opcode, logic [55:0] fields);
    logic [55:0] used;
    logic [55:0] junk;
    case (opcode)
      OP_SET_OFFSETS: used = 56'h0000_00ff_ffff_ff;
      OP_LOAD_DECISIONS, OP_CAPTURE: used = 56'h3;
      OP_ADAPT: used = 56'hf0f;
      OP_COMBINE: used = 56'hf;
      OP_READ_TAPS: used = 56'h7;
      default: used = '0;
    endcase
    junk = junk_headers ? random_64() : '0;
    return {opcode, (fields & used) | (junk & ~used)};
  endfunction

  // An idle bus shows a one-word command with tvalid low, READ_TAPS with tlast in half of the cases. The
  // design must take nothing from it.
  function automatic void idle_bus();
    s_axis_tvalid = 1'b0;
    if (!junk_headers) return;
    if (chance(500)) begin
      s_axis_tdata = header(OP_READ_TAPS, 56'(random_64()));
      s_axis_tlast = 1'b1;
    end else begin
      s_axis_tdata = header(8'(1 + random_below(9)), 56'(random_64()));
      s_axis_tlast = chance(800);
    end
  endfunction

  // One server process drives s_axis, so the sending code is built once. A request is abandoned when a core
  // reset starts.
  logic [63:0] send_words [$];
  int send_last = 0;
  int send_gap = 0;
  int unsigned send_epoch = 0;
  int unsigned send_posted = 0;
  int unsigned send_done = 0;

  initial begin
    bit at_negedge;
    at_negedge = 1'b0;
    forever begin
      do wait (send_posted != send_done); while (send_posted == send_done);
      if (!at_negedge) @(negedge clk);
      for (int i = 0; i < send_words.size() && core_epoch == send_epoch; i++) begin
        if (i > 0) @(negedge clk);
        if (send_gap > 0)
          while (chance(send_gap)) begin
            idle_bus();
            @(negedge clk);
          end
        s_axis_tdata = send_words[i];
        s_axis_tlast = i == send_last;
        s_axis_tvalid = 1'b1;
        do @(posedge clk); while (s_axis_tready !== 1'b1 && core_epoch == send_epoch);
        if (i == 0) header_cycle = cycle;
      end
      send_done = send_posted;

      // the next packet follows without a gap if it is already waiting
      @(negedge clk);
      at_negedge = 1'b1;
      if (send_posted == send_done) begin
        if (core_epoch == send_epoch) idle_bus();
        at_negedge = 1'b0;
      end
    end
  end

  task automatic send_packet(input logic [63:0] words [$], input int last_at = -1, input int gap = 0);
    do wait (send_posted == send_done); while (send_posted != send_done);
    send_words = words;
    send_last = last_at < 0 ? words.size() - 1 : last_at;
    send_gap = gap;
    send_epoch = core_epoch;
    send_posted++;
    wait (send_done == send_posted);
  endtask

  task automatic send_command(input logic [7:0] opcode, input logic [55:0] fields = '0);
    logic [63:0] words [$];
    words.push_back(header(opcode, fields));
    send_packet(words);
  endtask

  function automatic string describe(logic [63:0] word);
    return $sformatf("%016h (%s)", word, code_name(word[55:48]));
  endfunction

  function automatic void check_spare_bits(logic [63:0] word, string what);
    logic [63:0] spare;
    spare = 64'h0000_00fe_f000_fffc;
    if (word[63:56] != KIND_CAPTURE_END) spare |= 64'h0000_0000_0fff_0003;
    if (word[63:48] == {KIND_RESPONSE | OP_STATUS, CODE_OK}) begin
      spare &= ~64'h0000_0000_0000_ff00;
      if (word[15:8] !== REVISION)
        fail($sformatf("%s: revision %02h, expected %02h (word %016h)", what, word[15:8], REVISION, word));
    end else if (word[15:8] !== 8'h00) begin
      fail($sformatf("%s: revision %02h, expected 00 outside an OK STATUS (word %016h)", what, word[15:8], word));
    end
    if ((word & spare) != 0) fail($sformatf("%s: word %016h sets bits that must be zero", what, word));
  endfunction

  function automatic void check_flags(logic [63:0] word, string what);
    if (word[47:40] !== {capture_on, loaded_tracks, valid_reads} || word[32] !== pass_on)
      fail($sformatf("%s: flags armed %b tracks %03b reads %04b pass %b, expected %b %03b %04b %b (word %016h)",
                     what, word[47], word[46:44], word[43:40], word[32],
                     capture_on, loaded_tracks, valid_reads, pass_on, word));
  endfunction

  // A core reset abandons every wait: the waiting task returns a packet numbered ABANDONED.
  localparam logic [31:0] ABANDONED = '1;

  // RESPONSE AND EVENT CHECKERS
  // Each is one server process; a request names the expected kind and code, or takes whatever comes next.
  logic [7:0] response_kind = '0;
  logic [7:0] response_code = '0;
  bit response_any = 1'b0;
  bit response_any_code = 1'b0;                        // the caller judges the code
  string response_what = "";
  int response_limit = 0;
  packet_t response_packet;
  logic [639:0] response_payload;
  int unsigned response_posted = 0;
  int unsigned response_done = 0;

  initial forever begin
    int waited;
    int unsigned epoch;
    wait (response_posted != response_done);
    waited = 0;
    epoch = core_epoch;
    response_packet = '0;
    response_packet.number = ABANDONED;
    while (responses.size() == 0 && core_epoch == epoch) begin
      @(posedge clk);
      waited++;
      if (waited > response_limit) fail($sformatf("%s: no response after %0d cycles", response_what, response_limit));
    end
    if (core_epoch == epoch) begin
      response_packet = responses.pop_front();
      if (response_packet.word[63:48] == {KIND_RESPONSE | OP_READ_TAPS, CODE_OK}) response_payload = payloads.pop_front();
      check_spare_bits(response_packet.word, response_what);
      if (!response_any && (response_packet.word[63:56] !== response_kind ||
                            (!response_any_code && response_packet.word[55:48] !== response_code)))
        fail($sformatf("%s: expected response %02h %s, got %s", response_what, response_kind,
                       code_name(response_code), describe(response_packet.word)));
    end
    response_done = response_posted;
  end

  task automatic expect_response(input logic [7:0] opcode, input logic [7:0] code, input string what,
                                 output packet_t packet, input int limit = 3000, input bit any_code = 1'b0);
    do wait (response_posted == response_done); while (response_posted != response_done);
    response_kind = KIND_RESPONSE | opcode;
    response_code = code;
    response_any = 1'b0;
    response_any_code = any_code;
    response_what = what;
    response_limit = limit;
    response_posted++;
    wait (response_done == response_posted);
    packet = response_packet;
  endtask

  logic [7:0] event_kind = '0;
  logic [7:0] event_code = '0;
  bit event_any = 1'b0;
  string event_what = "";
  int event_limit = 0;
  packet_t event_packet;
  int unsigned event_posted = 0;
  int unsigned event_done = 0;

  initial forever begin
    int waited;
    int unsigned epoch;
    wait (event_posted != event_done);
    waited = 0;
    epoch = core_epoch;
    event_packet = '0;
    event_packet.number = ABANDONED;
    while (events.size() == 0 && core_epoch == epoch) begin
      @(posedge clk);
      waited++;
      if (waited > event_limit) fail($sformatf("%s: no event after %0d cycles", event_what, event_limit));
    end
    if (core_epoch == epoch) begin
      event_packet = events.pop_front();
      check_spare_bits(event_packet.word, event_what);
      if (!event_any && (event_packet.word[63:56] !== event_kind || event_packet.word[55:48] !== event_code))
        fail($sformatf("%s: expected event %02h %s, got %s", event_what, event_kind, code_name(event_code),
                       describe(event_packet.word)));
    end
    event_done = event_posted;
  end

  task automatic next_event(output packet_t packet, input string what, input int limit);
    do wait (event_posted == event_done); while (event_posted != event_done);
    event_any = 1'b1;
    event_what = what;
    event_limit = limit;
    event_posted++;
    wait (event_done == event_posted);
    packet = event_packet;
  endtask

  task automatic expect_event(input logic [7:0] kind, input logic [7:0] code, input string what,
                              output packet_t packet, input int limit = 3000);
    do wait (event_posted == event_done); while (event_posted != event_done);
    event_kind = kind;
    event_code = code;
    event_any = 1'b0;
    event_what = what;
    event_limit = limit;
    event_posted++;
    wait (event_done == event_posted);
    packet = event_packet;
  endtask

  task automatic expect_quiet(input string what, input int cycles = 50);
    wait_cycles(cycles);
    if (responses.size() != 0) fail($sformatf("%s: unexpected response %s", what, describe(responses[0].word)));
    if (events.size() != 0) fail($sformatf("%s: unexpected event %s", what, describe(events[0].word)));
  endtask

  // PROCEDURES
  // The longer procedures run in one server process, and callers post requests to it. Verilator expands a task
  // at every call, and this keeps the generated code, and the build time, small.
  localparam int JOB_COMMAND = 0;
  localparam int JOB_STATUS = 1;
  localparam int JOB_READ_TAPS = 2;
  localparam int JOB_LOAD_TAPS = 3;
  localparam int JOB_LOAD_TRACK = 4;
  localparam int JOB_ARM = 5;
  localparam int JOB_FINISH_CAPTURE = 6;
  localparam int JOB_ADAPT = 7;
  localparam int JOB_FINISH_COMBINE = 8;
  localparam int JOB_SCENARIO = 9;
  localparam int JOB_STATUS_KINDS = 10;
  localparam int JOB_PACKET = 11;
  localparam int JOB_HELD = 12;

  int job_kind = 0;
  int job_first = 0;
  int job_second = 0;
  logic [55:0] job_fields = '0;
  logic [7:0] job_code = '0;
  string job_text = "";
  longint unsigned job_result = 0;
  packet_t job_packet;
  int unsigned job_posted = 0;
  int unsigned job_done = 0;

  task automatic perform(input int kind, input int first = 0, input int second = 0, input logic [7:0] code = CODE_OK,
                         input string text = "", input logic [55:0] fields = '0);
    do wait (job_posted == job_done); while (job_posted != job_done);
    job_kind = kind;
    job_first = first;
    job_second = second;
    job_code = code;
    job_text = text;
    job_fields = fields;
    job_posted++;
    wait (job_done == job_posted);
  endtask

  function automatic string tap_name(int index);
    string side;
    side = "right";
    if (index % 10 < 5) side = "left";
    return $sformatf("tap %0d (read %0d, %s, k %0d)", index, index / 10, side, index % 5 - 2);
  endfunction

  function automatic void check_tap_payload(int slice, string what);
    logic [15:0] got;
    for (int i = 0; i < TAPS; i++) begin
      got = response_payload[16 * i +: 16];
      if (got !== taps_now[i])
        fail($sformatf("%s: slice %0d %s expected %0d got %0d", what, slice, tap_name(i), $signed(taps_now[i]),
                       $signed(got)));
    end
  endfunction

  function automatic logic [63:0] tap_word(int index);
    return {taps_initial[4 * index + 3][15:0], taps_initial[4 * index + 2][15:0],
            taps_initial[4 * index + 1][15:0], taps_initial[4 * index][15:0]};
  endfunction

  function automatic void mark_armed(int read);
    arming_ch_cycle = ch_cycle + ARMING_CH_CYCLES + 1;
    valid_reads[read] = 1'b0;
    capture_on = 1'b1;
    capture_read = read;
  endfunction

  initial forever begin
    logic [63:0] words [$];
    packet_t packet;
    packet_t pass_end;
    packet_t status_answer;
    packet_t abort_answer;
    string what;
    longint unsigned start;
    longint unsigned accepted;
    int unsigned epoch;
    bit during_capture;

    do wait (job_posted != job_done); while (job_posted == job_done);
    words.delete();
    epoch = core_epoch;
    packet = '0;
    packet.number = ABANDONED;
    job_packet = packet;
    case (job_kind)

      // any one-word command and its response code
      JOB_COMMAND: begin
        words.push_back(header(job_first[7:0], job_fields));
        send_packet(words);
        if (core_epoch == epoch) expect_response(job_first[7:0], job_code, job_text, job_packet);
      end

      JOB_STATUS: begin
        words.push_back(header(OP_STATUS, '0));
        send_packet(words);
        if (core_epoch == epoch) expect_response(OP_STATUS, CODE_OK, job_text, packet);
        if (packet.number != ABANDONED) check_flags(packet.word, job_text);
      end

      // READ_TAPS of slice job_first against the taps every slice should hold
      JOB_READ_TAPS: begin
        words.push_back(header(OP_READ_TAPS, job_first));
        send_packet(words);
        if (core_epoch == epoch) expect_response(OP_READ_TAPS, CODE_OK, job_text, packet);
        if (packet.number != ABANDONED) check_tap_payload(job_first, job_text);
      end

      JOB_LOAD_TAPS: begin
        words.push_back(header(OP_LOAD_TAPS, '0));
        for (int i = 0; i < TAPS / 4; i++) words.push_back(tap_word(i));
        send_packet(words, -1, junk_headers ? 200 : 0);
        if (core_epoch == epoch) expect_response(OP_LOAD_TAPS, job_code, job_text, packet);
        if (job_code == CODE_OK && packet.number != ABANDONED)
          for (int i = 0; i < TAPS; i++) taps_now[i] = taps_initial[i][15:0];
      end

      // track job_second from set job_first (0 channel, 1 neighbours all +1, 2 alternate), with job_fields
      // permille of tvalid gaps
      JOB_LOAD_TRACK: begin
        what = $sformatf("LOAD_DECISIONS track %0d from set %0d", job_second, job_first);
        words.push_back(header(OP_LOAD_DECISIONS, job_second));
        for (int i = 0; i < TRACK_WORDS; i++) words.push_back(track_word(job_first, job_second, i));
        start_decision_load(job_second);
        start = cycle;
        during_capture = capture_on && channel_mode == CH_SECTOR;
        send_packet(words, -1, int'(job_fields));
        if (core_epoch == epoch) expect_response(OP_LOAD_DECISIONS, job_code, what, packet);
        if (core_epoch == epoch) begin
          if (job_code == CODE_OK) loaded_tracks[job_second] = 1'b1;
          if (during_capture) note($sformatf("%s took %0d cycles during a capture", what, cycle - start));
        end
      end

      JOB_ARM: begin
        words.push_back(header(OP_CAPTURE, job_first));
        send_packet(words);
        if (core_epoch == epoch) expect_response(OP_CAPTURE, CODE_OK, $sformatf("CAPTURE %0d", job_first), packet);
        if (packet.number != ABANDONED) mark_armed(job_first);
      end

      JOB_FINISH_CAPTURE: begin
        what = $sformatf("capture of read %0d", job_first);
        while (channel_mode == CH_SECTOR && events.size() == 0) @(posedge clk);
        expect_event(KIND_CAPTURE_END, CODE_OK, what, packet, 2000);
        if (packet.number != ABANDONED) begin
          if (packet.word[1:0] !== job_first[1:0] || packet.word[27:16] !== SECTOR_WORDS)
            fail($sformatf("%s: capture end %016h, expected read %0d and %0d words", what, packet.word, job_first,
                           SECTOR_WORDS));
          if (channel_mode == CH_SECTOR) fail($sformatf("%s: capture ended before the sector's last beat", what));
          capture_on = 1'b0;
          valid_reads[job_first] = 1'b1;
        end
      end

      // adaptation pass job_first of the scenario; the result is the pass time in cycles
      JOB_ADAPT: begin
        what = $sformatf("ADAPT pass %0d of %s", job_first, scenario);
        words.push_back(header(OP_ADAPT, {scenario_step, 4'b0, scenario_mask}));
        send_packet(words);
        accepted = header_cycle;
        pass_on = 1'b1;
        expect_event(KIND_PASS_END, CODE_OK, what, pass_end, 4000);
        expect_response(OP_ADAPT, CODE_OK, what, packet, 1000);
        if (packet.number < pass_end.number) fail($sformatf("%s: response before the pass-end event", what));
        pass_on = 1'b0;
        job_result = pass_end.cycle - accepted;
        for (int i = 0; i < TAPS; i++) taps_now[i] = taps_after[(job_first - 1) * TAPS + i][15:0];
      end

      // end of a final pass; the result is the output time in cycles
      JOB_FINISH_COMBINE: begin
        expect_response(OP_COMBINE, CODE_OK, job_text, packet, 4 * BEATS + 4000);
        if (packet.number != ABANDONED) begin
          if (det_count != BEATS)
            fail($sformatf("%s: COMBINE response after %0d of %0d det beats", job_text, det_count, BEATS));
          if (packet.cycle <= det_last_cycle)
            fail($sformatf("%s: COMBINE response before the last det beat", job_text));
          if (det_checksum !== check_words[0][31:0])
            fail($sformatf("%s: det checksum %08h, model %08h", job_text, det_checksum, check_words[0][31:0]));
        end
        det_expect = 1'b0;
        det_pattern = DET_HIGH;
        pass_on = 1'b0;
        job_result = det_last_cycle - det_first_cycle + 1;
      end

      JOB_SCENARIO: read_scenario(job_text);

      // Every packet answered with STATUS's kind: opcodes 0x49, 0x89 and 0xC9 in packets of one to three words,
      // a STATUS with tlast one word late and a STATUS, all sent before the first answer is taken.
      JOB_STATUS_KINDS: begin
        for (int i = 1; i <= 3; i++) begin
          words.delete();
          words.push_back(header({i[1:0], 6'h09}, '0));
          repeat (i - 1) words.push_back(header(OP_STATUS, '0));
          send_packet(words);
        end
        words.delete();
        repeat (2) words.push_back(header(OP_STATUS, '0));
        send_packet(words);
        words.delete();
        words.push_back(header(OP_STATUS, '0));
        send_packet(words);
        for (int i = 1; i <= 3; i++)
          expect_response(OP_STATUS, CODE_BAD_OPCODE, $sformatf("opcode %02h %s", {i[1:0], 6'h09}, job_text), packet);
        expect_response(OP_STATUS, CODE_LENGTH, {"STATUS with tlast one word late ", job_text}, packet);
        expect_response(OP_STATUS, CODE_OK, {"STATUS ", job_text}, packet);
        check_flags(packet.word, {"STATUS ", job_text});
      end

      // opcode job_first in a packet of job_second words, with READ_TAPS headers after its own header that
      // must be dropped with it, answered with job_code and the flags
      JOB_PACKET: begin
        words.push_back(header(job_first[7:0], job_fields));
        while (words.size() < job_second) words.push_back(header(OP_READ_TAPS, 56'(random_64())));
        if (job_first[7:0] == OP_LOAD_DECISIONS) start_decision_load(int'(job_fields[1:0]));
        send_packet(words);
        if (core_epoch == epoch) expect_response(job_first[7:0], job_code, job_text, packet);
        if (packet.number != ABANDONED) check_flags(packet.word, job_text);
      end

      // CAPTURE of read job_first, STATUS and ABORT back to back while ch_rst_n holds the channel side, which has
      // been low for 16 cycles or more and stays low until all three are answered
      JOB_HELD: begin
        accepted = 0;
        join_count[9] = 0;
        fork
          begin
            send_command(OP_CAPTURE, job_first);
            accepted = header_cycle;
            send_command(OP_STATUS);
            send_command(OP_ABORT);
            join_count[9]++;
          end
          begin
            what = {"CAPTURE ", job_text};
            expect_response(OP_CAPTURE, CODE_NOT_READY, what, packet, 150);
            if (packet.number != ABANDONED) check_flags(packet.word, what);
            what = {"STATUS after a CAPTURE ", job_text};
            expect_response(OP_STATUS, CODE_OK, what, status_answer, 150);
            if (status_answer.number != ABANDONED) check_flags(status_answer.word, what);
            what = {"ABORT after a CAPTURE ", job_text};
            expect_response(OP_ABORT, CODE_OK, what, abort_answer, 150);
            if (abort_answer.number != ABANDONED) check_flags(abort_answer.word, what);
            join_count[9]++;
          end
        join_none
        wait (join_count[9] == 2);
        if (core_epoch == epoch) begin
          if (packet.cycle > accepted + 40)
            fail($sformatf("CAPTURE %s: NOT_READY %0d clk cycles after the header moved, at most 40", job_text,
                           packet.cycle - accepted));
          if (abort_answer.cycle > accepted + 150)
            fail($sformatf("CAPTURE %s: STATUS and ABORT answered %0d clk cycles after the CAPTURE header moved",
                           job_text, abort_answer.cycle - accepted));
          note($sformatf("CAPTURE %s: NOT_READY after %0d clk cycles, STATUS and ABORT after %0d and %0d", job_text,
                         packet.cycle - accepted, status_answer.cycle - accepted, abort_answer.cycle - accepted));
          expect_quiet({"after a CAPTURE ", job_text}, 50);
        end
      end

      default: fail($sformatf("unknown bench job %0d", job_kind));
    endcase
    job_done = job_posted;
  end

  task automatic command(input logic [7:0] opcode, input logic [55:0] fields, input logic [7:0] code,
                         input string what);
    perform(JOB_COMMAND, opcode, 0, code, what, fields);
  endtask

  task automatic check_status(input string what);
    perform(JOB_STATUS, 0, 0, CODE_OK, what);
  endtask

  task automatic check_slice_taps(input int slice, input string what);
    perform(JOB_READ_TAPS, slice, 0, CODE_OK, what);
  endtask

  task automatic check_all_taps(input string what);
    for (int s = 0; s < SLICES; s++) check_slice_taps(s, what);
  endtask

  task automatic load_taps(input logic [7:0] code = CODE_OK, input string what = "LOAD_TAPS");
    perform(JOB_LOAD_TAPS, 0, 0, code, what);
  endtask

  task automatic load_track(input int set, input int track, input logic [7:0] code = CODE_OK, input int gap = 0);
    perform(JOB_LOAD_TRACK, set, track, code, "", 56'(gap));
  endtask

  task automatic load_tracks(input int tracks_code);
    int unsigned epoch;
    epoch = core_epoch;
    if (tracks_code == 2)
      for (int t = 0; t < 3; t++) if (core_epoch == epoch) load_track(2, t);
    for (int t = 0; t < 3; t++) if (core_epoch == epoch) load_track(tracks_code == 1 ? 1 : 0, t);
  endtask

  task automatic load_scenario(input string name);
    perform(JOB_SCENARIO, 0, 0, CODE_OK, name);
  endtask

  task automatic check_status_kinds(input string what);
    perform(JOB_STATUS_KINDS, 0, 0, CODE_OK, what);
  endtask

  task automatic sized_command(input logic [7:0] opcode, input logic [55:0] fields, input int length,
                               input logic [7:0] code, input string what);
    perform(JOB_PACKET, opcode, length, code, what, fields);
  endtask

  task automatic held_capture(input int read, input string what);
    perform(JOB_HELD, read, 0, CODE_NOT_READY, what);
  endtask

  // CAPTURE
  task automatic arm_capture(input int read);
    perform(JOB_ARM, read);
  endtask

  task automatic finish_capture(input int read);
    perform(JOB_FINISH_CAPTURE, read);
  endtask

  function automatic void check_capture_end(logic [63:0] word, int read, int words_bound, string what);
    if (word[1:0] !== read[1:0] || word[27:16] > words_bound)
      fail($sformatf("%s: capture end %016h, expected read %0d and at most %0d words", what, word, read,
                     words_bound));
    note($sformatf("%s: %s after %0d words", what, code_name(word[55:48]), word[27:16]));
  endfunction

  function automatic void check_cut_words(logic [63:0] word, string what);
    int words;
    words = word[27:16];
    if (cut_words < 0) fail({what, ": no ch_clk edge saw ch_rst_n low"});
    if (words != cut_words && words != cut_words_other) begin
      if (cut_words_other == cut_words)
        fail($sformatf("%s: capture end with %0d words, expected exactly %0d from the %0d samples accepted %s",
                       what, words, cut_words, cut_samples, "up to four ch_clk edges before ch_rst_n was seen low"));
      else
        fail($sformatf("%s: capture end with %0d words, expected %0d or %0d (ch_rst_n fell at a ch_clk edge)", what,
                       words, cut_words, cut_words_other));
    end
  endfunction

  task automatic capture(input int read, input int gap = 0);
    arm_capture(read);
    start_sector(read, -1, gap);
    finish_capture(read);
  endtask

  // Captures the reads in the mask and streams the tracks at full rate while the first capture writes.
  task automatic capture_with_tracks(input logic [3:0] reads, input int tracks_code, input int gap = 0);
    bit tracks_done;
    tracks_done = 1'b0;
    for (int r = 0; r < READS; r++) begin
      if (!reads[r]) continue;
      arm_capture(r);
      start_sector(r, -1, gap);
      if (!tracks_done) begin
        wait_sector_beat(400);
        load_tracks(tracks_code);
        tracks_done = 1'b1;
      end
      finish_capture(r);
    end
  endtask

  // PASSES
  task automatic set_offsets(input logic [31:0] offsets);
    command(OP_SET_OFFSETS, offsets, CODE_OK, "SET_OFFSETS");
  endtask

  task automatic adapt(input int pass_number, output longint unsigned pass_cycles);
    perform(JOB_ADAPT, pass_number);
    pass_cycles = job_result;
  endtask

  task automatic start_combine(input logic [3:0] mask, input int pattern);
    det_count = 0;
    det_checksum = '0;
    det_low_start = 0;
    det_pattern = pattern;
    det_expect = 1'b1;
    send_command(OP_COMBINE, mask);
    pass_on = 1'b1;
  endtask

  task automatic finish_combine(input string what, output longint unsigned output_cycles);
    perform(JOB_FINISH_COMBINE, 0, 0, CODE_OK, what);
    output_cycles = job_result;
  endtask

  function automatic string pattern_name(int pattern);
    case (pattern)
      DET_HIGH: return "det_ready high";
      DET_LOW_1000: return "det_ready low for 1000 cycles";
      DET_TOGGLE: return "det_ready toggling";
      DET_RANDOM: return "det_ready random";
      DET_MOSTLY: return "det_ready mostly high";
      default: return "det_ready low";
    endcase
  endfunction

  task automatic combine(input logic [3:0] mask, input int pattern, output longint unsigned output_cycles);
    string what;
    what = $sformatf("COMBINE %s with %s", scenario, pattern_name(pattern));
    start_combine(mask, pattern);
    finish_combine(what, output_cycles);
    note($sformatf("%s: %0d beats matched, %0d cycles first to last", what, BEATS, output_cycles));
  endtask

  // Loads a scenario's taps and offsets and runs its passes, reading every slice's taps after each averaging.
  task automatic run_scenario(input int pattern, output longint unsigned pass_cycles_max,
                              output longint unsigned output_cycles);
    longint unsigned pass_cycles;
    pass_cycles_max = 0;
    load_taps();
    set_offsets(scenario_offsets);
    for (int n = 1; n <= scenario_passes; n++) begin
      adapt(n, pass_cycles);
      note($sformatf("ADAPT pass %0d of %s: %0d cycles", n, scenario, pass_cycles));
      if (pass_cycles > pass_cycles_max) pass_cycles_max = pass_cycles;
      check_all_taps($sformatf("READ_TAPS after pass %0d of %s", n, scenario));
    end
    combine(scenario_mask, pattern, output_cycles);
  endtask

  // RESETS
  // A reset is held for RESET_CYCLES edges of both clocks; callers add random phases on either side.
  task automatic hold_minimum();
    longint unsigned core_end;
    longint unsigned channel_end;
    core_end = cycle + RESET_CYCLES;
    channel_end = ch_cycle + RESET_CYCLES;
    wait (cycle >= core_end && ch_cycle >= channel_end);
  endtask

  task automatic core_reset_on();
    rst_n = 1'b0;
    core_epoch++;
    responses.delete();
    events.delete();
    payloads.delete();
    payload_left = 0;
    det_expect = 1'b0;
    clear_flags();
  endtask

  bit hold_det_ready = 1'b0;                           // det_ready stays low through the release

  // A STATUS is offered from the first cycle after rst_n rises and must come back alone, with clear flags.
  task automatic core_reset_off();
    packet_t packet;
    longint unsigned released;
    rst_n = 1'b1;
    released = cycle;
    s_axis_tdata = header(OP_STATUS, '0);
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    m_pattern = M_HIGH;
    m_axis_tready = 1'b1;
    if (!hold_det_ready) begin
      det_pattern = DET_HIGH;
      det_ready = 1'b1;
    end
    do @(posedge clk); while (s_axis_tready !== 1'b1 && cycle < released + RESET_SETTLE + 2);
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready still low %0d cycles after rst_n rose", RESET_SETTLE + 2));
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    note($sformatf("STATUS taken %0d cycles after rst_n rose", cycle - released));
    expect_response(OP_STATUS, CODE_OK, "STATUS offered as rst_n rose", packet, 100);
    check_flags(packet.word, "STATUS offered as rst_n rose");
    if (events.size() != 0) fail($sformatf("event %s after a core reset", describe(events[0].word)));
  endtask

  // Releases rst_n with a one-word command offered from the first cycle after, which must be taken within
  // RESET_SETTLE cycles whatever ch_rst_n does.
  task automatic open_after_reset(input logic [63:0] word, input string what);
    int edges;
    rst_n = 1'b1;
    s_axis_tdata = word;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (s_axis_tready !== 1'b1 && edges < RESET_SETTLE);
    if (s_axis_tready !== 1'b1)
      fail($sformatf("%s: s_axis_tready still low %0d clk cycles after rst_n rose", what, RESET_SETTLE));
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    note($sformatf("%s: taken %0d clk edges after rst_n rose", what, edges));
  endtask

  task automatic core_reset();
    #(0.001 * (1 + random_below(1240)));
    core_reset_on();
    hold_minimum();
    #(0.001 * random_below(1240));
    core_reset_off();
  endtask

  task automatic channel_reset_on();
    ch_rst_n = 1'b0;
    channel_reset_fall = $realtime;
    cut_words = -1;
  endtask

  // With the channel idle, valid beats with sync marks follow from the first channel cycle after the reset.
  // No capture is armed then, so all of them must be dropped.
  task automatic channel_reset_off();
    ch_rst_n = 1'b1;
    if (channel_mode == CH_IDLE) begin
      idle_valid = 1000;
      idle_marks = 1'b1;
      repeat (24) @(posedge ch_clk);
      idle_valid = 700;
      idle_marks = 1'b0;
    end
  endtask

  task automatic channel_reset(input bit expect_end, input int words_bound = 0);
    packet_t packet;
    int read;
    read = capture_read;
    #(0.001 * (1 + random_below(1330)));
    channel_reset_on();
    if (expect_end) capture_on = 1'b0;
    join_count[0] = 0;
    fork
      begin
        begin
          hold_minimum();
          #(0.001 * random_below(1330));
          channel_reset_off();
        end
        join_count[0]++;
      end
      begin
        if (expect_end) begin
          expect_event(KIND_CAPTURE_END, CODE_CHANNEL_RESET, "capture cut by ch_rst_n", packet, 200);
          check_capture_end(packet.word, read, words_bound, "capture cut by ch_rst_n");
          check_cut_words(packet.word, "capture cut by ch_rst_n");
        end
        join_count[0]++;
      end
    join_none
    wait (join_count[0] == 2);
  endtask

  // Both resets from time zero, released in a random order.
  task automatic power_on();
    #0.001;
    rst_n = 1'b0;
    channel_reset_on();
    repeat (2) @(posedge clk);
    watch_reset = 1'b1;
    join_count[1] = 0;
    fork
      begin
        begin
          hold_minimum();
          #(0.001 * random_below(1240));
          watch_ports = 1'b1;
          core_reset_off();
        end
        join_count[1]++;
      end
      begin
        begin
          hold_minimum();
          #(0.001 * random_below(3000));
          channel_reset_off();
        end
        join_count[1]++;
      end
    join_none
    wait (join_count[1] == 2);
  endtask

  // RUNS
  task automatic run_workload();
    longint unsigned pass_cycles;
    longint unsigned output_cycles;
    load_scenario("workload");
    capture_with_tracks(scenario_mask, scenario_tracks);
    check_status("STATUS after the captures");
    run_scenario(DET_HIGH, pass_cycles, output_cycles);
    check_status("STATUS after the workload");
    $display("FIGURE pass_cycles %0d", pass_cycles);
    $display("FIGURE positions %0d", POSITIONS);
    $display("FIGURE output_cycles %0d", output_cycles);
    if (output_cycles > 9050) fail($sformatf("output took %0d cycles, the limit is 9050", output_cycles));
  endtask

  // Final passes against the model with det_ready held low, toggling and random (large taps, so positions at the
  // sector's ends carry large terms), then full-scale taps with all neighbour decisions +1, adaptation at step 0
  // and tap saturation.
  task automatic run_det_ready();
    longint unsigned pass_cycles;
    longint unsigned output_cycles;
    load_scenario("edges");
    capture_with_tracks(scenario_mask, scenario_tracks, 20);
    load_taps();
    set_offsets(scenario_offsets);
    combine(scenario_mask, DET_LOW_1000, output_cycles);
    combine(scenario_mask, DET_TOGGLE, output_cycles);
    combine(scenario_mask, DET_RANDOM, output_cycles);

    // The large taps saturate the output at the sector's ends, so the ends are checked again with the
    // workload's final taps and no adaptation, which leave them unsaturated.
    load_scenario("workload");
    for (int i = 0; i < TAPS; i++) taps_initial[i] = taps_after[2 * TAPS + i];
    scenario_passes = 0;
    run_scenario(DET_HIGH, pass_cycles, output_cycles);

    load_scenario("full_scale_final");
    load_track(1, 1);
    load_track(1, 2);
    run_scenario(DET_HIGH, pass_cycles, output_cycles);
    load_scenario("full_scale");
    run_scenario(DET_HIGH, pass_cycles, output_cycles);

    // STEP 0
    // With both neighbours all +1 the ten taps of a read get the same gradient and move together, so
    // the large taps run into the limits. Every slice saturates the even taps at the maximum and the
    // odd taps at the minimum, and the negated set swaps the two.
    load_scenario("step_zero");
    run_scenario(DET_HIGH, pass_cycles, output_cycles);
    load_scenario("step_zero_negated");
    run_scenario(DET_MOSTLY, pass_cycles, output_cycles);

    load_scenario("tap_saturation");
    load_track(0, 1);
    load_track(0, 2);
    run_scenario(DET_HIGH, pass_cycles, output_cycles);
  endtask

  function automatic string reads_scenario(int index);
    case (index)
      0: return "one_read";
      1: return "two_reads";
      2: return "three_equal";
      3: return "three_unequal";
      4: return "weight_bits_1";
      5: return "weight_bits_2";
      6: return "weight_bits_3";
      7: return "read1_alone";
      8: return "read2_alone";
      default: return "read3_alone";
    endcase
  endfunction

  // Every track loaded twice back to back, alternate decisions first, then one to four reads at equal and
  // unequal offsets, and weights that between them set every weight bit of every read.
  task automatic run_reads();
    longint unsigned pass_cycles;
    longint unsigned output_cycles;
    load_scenario("reload");
    capture_with_tracks(scenario_mask, scenario_tracks);
    run_scenario(DET_MOSTLY, pass_cycles, output_cycles);
    for (int i = 0; i < 10; i++) begin
      load_scenario(reads_scenario(i));
      run_scenario(i % 2 == 0 ? DET_HIGH : DET_MOSTLY, pass_cycles, output_cycles);
    end
  endtask

  // Every read at -32 at every third position, where the weighted sum falls either side of -127.5,
  // combined with det_ready high and toggling so that both the output register and the skid word
  // carry the raised samples.
  task automatic run_low_rail();
    longint unsigned pass_cycles;
    longint unsigned output_cycles;
    load_scenario("low_rail");
    load_reads("low_rail");
    capture_with_tracks(scenario_mask, scenario_tracks);
    run_scenario(DET_HIGH, pass_cycles, output_cycles);

    start_combine(scenario_mask, DET_TOGGLE);
    wait_cycles(2000);
    check_status("STATUS in mid-output");
    finish_combine($sformatf("COMBINE %s with det_ready toggling", scenario), output_cycles);
  endtask

  // ABORT of an armed and of a truncated capture and an early sync mark, then a clean read 1 combined with the
  // read 0 of the packet checks.
  task automatic run_abort();
    packet_t packet;
    packet_t capture_end;
    longint unsigned pass_cycles;
    longint unsigned output_cycles;
    int stop;
    int beat;

    load_scenario("two_reads");

    // ARMED
    arm_capture(2);
    wait_cycles(30);
    send_command(OP_ABORT);
    capture_on = 1'b0;
    expect_event(KIND_CAPTURE_END, CODE_ABORTED, "ABORT of an armed capture", capture_end);
    check_capture_end(capture_end.word, 2, 0, "ABORT of an armed capture");
    expect_response(OP_ABORT, CODE_OK, "ABORT of an armed capture", packet);
    if (packet.number < capture_end.number) fail("ABORT response before its capture end");
    check_status("STATUS after ABORT of an armed capture");

    // ABORT BEHIND A HELD M_AXIS
    // With three responses ahead the capture end waits for room, and with two the ABORT response does.
    for (int ahead = 3; ahead >= 2; ahead--) begin
      m_pattern = M_LOW;
      wait_cycles(2);
      send_command(OP_CAPTURE, 56'h2);
      repeat (ahead) send_command(OP_STATUS);
      wait_cycles(30);
      send_command(OP_ABORT);
      wait_cycles(200);
      m_pattern = M_RANDOM;
      expect_response(OP_CAPTURE, CODE_OK, "CAPTURE behind a held m_axis", packet);
      capture_on = 1'b1;
      valid_reads[2] = 1'b0;
      for (int i = 0; i < ahead; i++) begin
        expect_response(OP_STATUS, CODE_OK, "STATUS with a capture armed behind a held m_axis", packet);
        check_flags(packet.word, "STATUS with a capture armed behind a held m_axis");
      end
      capture_on = 1'b0;
      expect_event(KIND_CAPTURE_END, CODE_ABORTED, "ABORT behind a held m_axis", capture_end);
      check_capture_end(capture_end.word, 2, 0, "ABORT behind a held m_axis");
      expect_response(OP_ABORT, CODE_OK, "ABORT behind a held m_axis", packet);
      if (packet.number < capture_end.number) fail("ABORT response before its capture end");
      check_status("STATUS after ABORT behind a held m_axis");
    end

    // ABORT MEETING A CHANNEL RESET
    // ch_rst_n falls 0 to 11 cycles after the ABORT is taken. Either may end the capture, and the specification
    // does not say which code wins, so ABORTED and CHANNEL_RESET both pass.
    for (int delay = 0; delay < 12; delay++) begin
      arm_capture(2);
      wait_cycles(20);
      send_command(OP_ABORT);
      wait_cycles(delay);
      #(0.001 * random_below(1250));
      channel_reset_on();
      capture_on = 1'b0;
      hold_minimum();
      #(0.001 * random_below(1330));
      ch_rst_n = 1'b1;
      next_event(capture_end, "ABORT meeting ch_rst_n", 200);
      if (capture_end.word[63:56] !== KIND_CAPTURE_END ||
          (capture_end.word[55:48] !== CODE_ABORTED && capture_end.word[55:48] !== CODE_CHANNEL_RESET))
        fail($sformatf("ABORT meeting ch_rst_n: expected an ABORTED or CHANNEL_RESET capture end, got %s",
                       describe(capture_end.word)));
      check_capture_end(capture_end.word, 2, 0, "ABORT meeting ch_rst_n");
      expect_response(OP_ABORT, CODE_OK, "ABORT meeting ch_rst_n", packet);
      if (packet.number < capture_end.number) fail("ABORT response before its capture end");
      check_status("STATUS after ABORT meeting ch_rst_n");
    end
    expect_quiet("after the aborts that met ch_rst_n", 100);

    // TRUNCATED REREAD
    stop = 2000 + random_below(2000);
    arm_capture(1);
    start_sector(1, -1, 0, stop);
    while (channel_mode != CH_HOLD) @(posedge clk);
    wait_cycles(200);
    check_status("STATUS with ch_valid stopped mid-capture");
    send_command(OP_ABORT);
    capture_on = 1'b0;
    expect_event(KIND_CAPTURE_END, CODE_ABORTED, "ABORT of a truncated capture", capture_end);
    check_capture_end(capture_end.word, 1, 4 * stop / 10, "ABORT of a truncated capture");
    expect_response(OP_ABORT, CODE_OK, "ABORT of a truncated capture", packet);
    if (packet.number < capture_end.number) fail("ABORT response before its capture end");
    check_status("STATUS after ABORT of a truncated capture");

    // The rest of the aborted read still arrives and must be dropped.
    sector_stop = -1;
    channel_mode = CH_SECTOR;
    cut_sector(1500);
    while (channel_mode != CH_IDLE) @(posedge clk);
    expect_quiet("after the rest of an aborted read", 100);

    // EARLY SYNC MARK
    beat = 3000 + random_below(3000);
    arm_capture(1);
    start_sector(1, -1, 10, -1, beat);
    wait_sector_beat(beat);
    capture_on = 1'b0;
    expect_event(KIND_CAPTURE_END, CODE_EARLY_MARK, "capture with an early sync mark", capture_end, 200);
    check_capture_end(capture_end.word, 1, (4 * beat + 4) / 10, "capture with an early sync mark");
    check_status("STATUS after EARLY_MARK");
    cut_sector(1500);
    while (channel_mode != CH_IDLE) @(posedge clk);
    idle_marks = 1'b1;
    expect_quiet("after the rest of a read with an early mark", 400);
    idle_marks = 1'b0;
    check_status("STATUS after the rest of a read with an early mark");
    capture(1, 10);

    run_scenario(DET_MOSTLY, pass_cycles, output_cycles);
  endtask

  // Malformed packets, a held response queue and every command while a capture or a pass runs.
  task automatic run_packets();
    logic [63:0] words [$];
    logic [7:0] opcodes [8];
    longint unsigned output_cycles;
    packet_t packet;
    packet_t pass_end;
    int sent;

    m_pattern = M_RANDOM;
    load_scenario("one_read");

    // NOTHING LOADED
    check_status("STATUS after reset");
    command(OP_ADAPT, 56'h700, CODE_NOT_READY, "ADAPT with an empty mask");
    command(OP_ADAPT, 56'h701, CODE_NOT_READY, "ADAPT of a read never captured");
    command(OP_COMBINE, 56'h1, CODE_NOT_READY, "COMBINE of a read never captured");
    command(OP_ABORT, '0, CODE_OK, "ABORT with no capture");
    check_slice_taps(3, "READ_TAPS after reset");

    // UNKNOWN OPCODES
    // A response kind takes the opcode's bits 5:0, so 0x41 and 0xC0 answer as 0x81 and 0x80.
    opcodes = '{8'h00, 8'h0a, 8'h1f, 8'h3f, 8'h41, 8'h7e, 8'hc0, 8'hff};
    for (int i = 0; i < 8; i++) begin
      words.delete();
      words.push_back({opcodes[i], 56'(random_64())});
      for (int w = 0; w < i % 4; w++) words.push_back({OP_STATUS, 56'h0});
      send_packet(words);
      expect_response({2'b00, opcodes[i][5:0]}, CODE_BAD_OPCODE,
                      $sformatf("opcode %02h in a %0d-word packet", opcodes[i], i % 4 + 1), packet);
    end
    // A dropped packet that ends in a READ_TAPS header must not start a tap read.
    words.delete();
    words.push_back({8'h2a, 56'(random_64())});
    words.push_back(header(OP_READ_TAPS, 56'(random_64())));
    send_packet(words);
    expect_response(8'h2a, CODE_BAD_OPCODE, "opcode 2a with a READ_TAPS header as its last word", packet);
    expect_quiet("after an unknown opcode with a READ_TAPS header inside", 100);
    // Opcode 0x49 answers with STATUS's kind, but with BAD_OPCODE its response carries no revision.
    words.delete();
    words.push_back({8'h49, 56'h0});
    send_packet(words);
    expect_response(OP_STATUS, CODE_BAD_OPCODE, "opcode 49, answered with the STATUS kind", packet);
    check_status("STATUS after unknown opcodes");

    // LENGTH ERRORS
    // A LOAD_TAPS header with tlast has no data words, so nothing is written and the next packet is a command.
    words.delete();
    words.push_back(header(OP_LOAD_TAPS, '0));
    send_packet(words);
    expect_response(OP_LOAD_TAPS, CODE_LENGTH, "LOAD_TAPS header alone", packet);
    check_slice_taps(1, "READ_TAPS after a LOAD_TAPS header alone");

    // The word with the early tlast, or the last one that lacks it, carries new taps and must not be written.
    words.delete();
    words.push_back(header(OP_LOAD_TAPS, '0));
    for (int i = 0; i < 4; i++) words.push_back(tap_word(i));
    send_packet(words);
    expect_response(OP_LOAD_TAPS, CODE_LENGTH, "LOAD_TAPS cut after four data words", packet);
    for (int i = 0; i < 12; i++) taps_now[i] = taps_initial[i][15:0];
    check_slice_taps(0, "READ_TAPS after a short LOAD_TAPS");
    check_slice_taps(7, "READ_TAPS after a short LOAD_TAPS");

    words.delete();
    words.push_back(header(OP_LOAD_TAPS, '0));
    for (int i = 0; i < 10; i++) words.push_back(tap_word(i));
    words.push_back(header(OP_STATUS, '0));
    send_packet(words);
    expect_response(OP_LOAD_TAPS, CODE_LENGTH, "LOAD_TAPS with tlast one word late", packet);
    for (int i = 0; i < 36; i++) taps_now[i] = taps_initial[i][15:0];
    check_slice_taps(5, "READ_TAPS after a long LOAD_TAPS");

    words.delete();
    repeat (3) words.push_back(header(OP_STATUS, '0));
    send_packet(words);
    expect_response(OP_STATUS, CODE_LENGTH, "STATUS with tlast two words late", packet);
    words.delete();
    repeat (2) words.push_back(header(OP_CAPTURE, 2));
    send_packet(words);
    expect_response(OP_CAPTURE, CODE_LENGTH, "CAPTURE with tlast one word late", packet);
    words.delete();
    repeat (2) words.push_back(header(OP_READ_TAPS, 56'(random_below(8))));
    send_packet(words);
    expect_response(OP_READ_TAPS, CODE_LENGTH, "READ_TAPS with tlast one word late", packet);
    expect_quiet("after CAPTURE and READ_TAPS with LENGTH", 100);
    check_status("STATUS after CAPTURE and READ_TAPS with LENGTH");

    // DECISION LOAD ERRORS
    words.delete();
    words.push_back(header(OP_LOAD_DECISIONS, 3));
    for (int i = 0; i < TRACK_WORDS; i++) words.push_back(random_64());
    send_packet(words);
    expect_response(OP_LOAD_DECISIONS, CODE_BAD_ARGUMENT, "LOAD_DECISIONS of track 3", packet);
    check_status("STATUS after a load of track 3");
    load_track(0, 0);
    check_status("STATUS after track 0 loaded");
    words.delete();
    words.push_back(header(OP_LOAD_DECISIONS, 0));
    for (int i = 0; i < 100; i++) words.push_back(track_word(0, 0, i));
    loaded_tracks[0] = 1'b0;
    send_packet(words);
    expect_response(OP_LOAD_DECISIONS, CODE_LENGTH, "LOAD_DECISIONS cut after 99 words", packet);
    check_status("STATUS after a short decision load");
    words.delete();
    words.push_back(header(OP_LOAD_DECISIONS, 1));
    for (int i = 0; i <= TRACK_WORDS; i++) words.push_back(track_word(0, 1, i % TRACK_WORDS));
    send_packet(words);
    expect_response(OP_LOAD_DECISIONS, CODE_LENGTH, "LOAD_DECISIONS with tlast one word late", packet);
    check_status("STATUS after a long decision load");
    words.delete();
    words.push_back(header(OP_LOAD_DECISIONS, 2));
    send_packet(words);
    expect_response(OP_LOAD_DECISIONS, CODE_LENGTH, "LOAD_DECISIONS header alone", packet);
    check_status("STATUS after a LOAD_DECISIONS header alone");

    // RESPONSE QUEUE
    m_pattern = M_LOW;
    wait_cycles(2);
    sent = 0;
    join_count[2] = 0;
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          send_command(OP_STATUS);
          sent++;
        end
        join_count[2]++;
      end
      begin
        begin
          wait_cycles(300);
          note($sformatf("%0d of 8 STATUS commands taken while m_axis_tready was low", sent));
          if (sent == 8) note("the parser never held s_axis_tready low behind a full response queue");
          m_pattern = M_RANDOM;
        end
        join_count[2]++;
      end
    join_none
    wait (join_count[2] == 2);
    for (int i = 0; i < 8; i++) begin
      expect_response(OP_STATUS, CODE_OK, $sformatf("STATUS %0d of 8 behind a held m_axis", i), packet);
      check_flags(packet.word, "STATUS behind a held m_axis");
    end

    // The first READ_TAPS holds the tap buffer until its last data word leaves, so the second one waits. A
    // LOAD_TAPS of the inverted taps between them makes a tap read that does not wait show in the first answer.
    m_pattern = M_LOW;
    wait_cycles(2);
    send_command(OP_READ_TAPS, 56'h4);
    words.delete();
    words.push_back(header(OP_LOAD_TAPS, '0));
    for (int i = 0; i < TAPS / 4; i++)
      words.push_back(~{taps_now[4 * i + 3], taps_now[4 * i + 2], taps_now[4 * i + 1], taps_now[4 * i]});
    send_packet(words);
    send_command(OP_READ_TAPS, 56'h1);
    wait_cycles(200);
    m_pattern = M_RANDOM;
    expect_response(OP_READ_TAPS, CODE_OK, "READ_TAPS of slice 4 behind a held m_axis", packet);
    check_tap_payload(4, "READ_TAPS of slice 4 behind a held m_axis");
    expect_response(OP_LOAD_TAPS, CODE_OK, "LOAD_TAPS of inverted taps behind a held m_axis", packet);
    for (int i = 0; i < TAPS; i++) taps_now[i] = ~taps_now[i];
    expect_response(OP_READ_TAPS, CODE_OK, "READ_TAPS of slice 1 behind a LOAD_TAPS", packet);
    check_tap_payload(1, "READ_TAPS of slice 1 behind a LOAD_TAPS");

    // WHILE A CAPTURE IS ARMED, THEN ACTIVE
    arm_capture(0);
    for (int phase = 0; phase < 2; phase++) begin
      string when;
      when = "active";
      if (phase == 0) when = "armed";
      if (phase == 1) begin
        start_sector(0, -1, 30);
        wait_sector_beat(300);
      end
      check_status({"STATUS with a capture ", when});
      command(OP_CAPTURE, 56'h1, CODE_BUSY, {"CAPTURE with a capture ", when});
      command(OP_ADAPT, 56'h701, CODE_NOT_READY, {"ADAPT with a capture ", when});
      command(OP_COMBINE, 56'h1, CODE_NOT_READY, {"COMBINE with a capture ", when});
      command(OP_SET_OFFSETS, 56'h1234_5678, CODE_OK, {"SET_OFFSETS with a capture ", when});
      load_taps(CODE_OK, {"LOAD_TAPS with a capture ", when});
      // Tap reads of every slice during the capture's writes, so some wait for the write bus
      if (phase == 0) check_slice_taps(2, {"READ_TAPS with a capture ", when});
      else check_all_taps({"READ_TAPS with a capture ", when});
    end
    load_track(0, 0);
    load_track(0, 1);
    finish_capture(0);
    check_status("STATUS after the capture");
    command(OP_ADAPT, 56'h701, CODE_NOT_READY, "ADAPT with the right track not loaded");
    load_track(0, 2, CODE_OK, 300);
    command(OP_COMBINE, 56'h3, CODE_NOT_READY, "COMBINE of a read not captured");

    // WHILE A FINAL PASS RUNS
    // det_ready stays low, so the pass is still running when each command below arrives.
    start_combine(4'b0001, DET_LOW);
    wait_cycles(200);
    check_status("STATUS with a final pass running");
    command(OP_SET_OFFSETS, 56'h7f7f_7f7f, CODE_OK, "SET_OFFSETS with a final pass running");
    command(OP_CAPTURE, 56'h1, CODE_BUSY, "CAPTURE with a final pass running");
    command(OP_ABORT, '0, CODE_OK, "ABORT with a final pass running");
    command(OP_ADAPT, 56'h701, CODE_BUSY, "ADAPT with a final pass running");
    command(OP_COMBINE, 56'h1, CODE_BUSY, "COMBINE with a final pass running");
    command(OP_READ_TAPS, '0, CODE_BUSY, "READ_TAPS with a final pass running");
    for (int i = 0; i < TAPS; i++) taps_initial[i] = {{3{~taps_now[i][13]}}, ~taps_now[i][13:0]};
    load_taps(CODE_BUSY, "LOAD_TAPS with a final pass running");
    load_track(2, 1, CODE_BUSY);
    check_status("STATUS with a final pass running, after refused loads");
    if (det_count != 0) fail("det beats left while det_ready was low");
    det_pattern = DET_RANDOM;
    finish_combine("COMBINE held while commands met it", output_cycles);
    check_all_taps("READ_TAPS after a refused LOAD_TAPS");

    // WHILE AN ADAPTATION PASS RUNS
    send_command(OP_ADAPT, {4'd7, 4'b0, 4'b0001});
    pass_on = 1'b1;
    check_status("STATUS with an adaptation pass running");
    load_taps(CODE_BUSY, "LOAD_TAPS with an adaptation pass running");
    command(OP_CAPTURE, 56'h3, CODE_BUSY, "CAPTURE with an adaptation pass running");
    expect_event(KIND_PASS_END, CODE_OK, "ADAPT met by commands", pass_end);
    expect_response(OP_ADAPT, CODE_OK, "ADAPT met by commands", packet);
    if (packet.number < pass_end.number) fail("ADAPT response before its pass-end event");
    pass_on = 1'b0;
    check_status("STATUS after the adaptation pass");

    // ADAPTATION PASS BEHIND A HELD M_AXIS
    // Four responses ahead hold back the pass-end event, three the ADAPT response. An ADAPT with an empty mask
    // offered while that response waits is refused either way. We read the pass as ended, which gives
    // NOT_READY, but the interface specification does not say whether a pass whose response waits for room
    // still runs (BUSY), so both codes pass.
    for (int ahead = 4; ahead >= 3; ahead--) begin
      m_pattern = M_LOW;
      wait_cycles(2);
      send_command(OP_ADAPT, {4'd7, 4'b0, 4'b0001});
      pass_on = 1'b1;
      repeat (ahead) send_command(OP_STATUS);
      wait_cycles(2500);
      if (ahead == 3) send_command(OP_ADAPT, {4'd7, 4'b0, 4'b0000});
      wait_cycles(100);
      m_pattern = M_RANDOM;
      for (int i = 0; i < ahead; i++) begin
        expect_response(OP_STATUS, CODE_OK, "STATUS behind a held m_axis with a pass running", packet);
        check_flags(packet.word, "STATUS behind a held m_axis with a pass running");
      end
      expect_event(KIND_PASS_END, CODE_OK, "ADAPT behind a held m_axis", pass_end);
      expect_response(OP_ADAPT, CODE_OK, "ADAPT behind a held m_axis", packet);
      if (packet.number < pass_end.number) fail("ADAPT response before its pass-end event");
      pass_on = 1'b0;
      check_flags(packet.word, "ADAPT response behind a held m_axis");
      if (ahead == 3) begin
        expect_response(OP_ADAPT, CODE_NOT_READY, "ADAPT with an empty mask behind a waiting ADAPT response",
                        packet, 3000, 1'b1);
        if (packet.word[55:48] != CODE_NOT_READY && packet.word[55:48] != CODE_BUSY)
          fail($sformatf("ADAPT with an empty mask behind a waiting ADAPT response: %s",
                         describe(packet.word)));
        note($sformatf("ADAPT with an empty mask behind a waiting ADAPT response: %s", code_name(packet.word[55:48])));
      end
      expect_quiet("after an ADAPT behind a held m_axis", 50);
      check_status("STATUS after an ADAPT behind a held m_axis");
    end
    run_abort();
  endtask

  // ch_rst_n alone with a capture armed, with one active and a decision load in flight, and during a final pass;
  // then rst_n alone during a final pass and during a capture with a decision load in flight; then a clean read.
  task automatic run_resets();
    packet_t packet;
    longint unsigned pass_cycles;
    longint unsigned output_cycles;
    int beat;
    load_scenario("one_read");
    load_taps();

    // CHANNEL RESET
    arm_capture(3);
    wait_cycles(20);
    channel_reset(1'b1, 0);
    check_status("STATUS after a channel reset of an armed capture");

    beat = 2000 + random_below(4000);
    arm_capture(1);
    start_sector(1, -1, 20);
    wait_sector_beat(beat - 500);
    join_count[3] = 0;
    fork
      begin
        load_track(0, 0);
        join_count[3]++;
      end
      begin
        begin
          wait_sector_beat(beat);
          channel_reset(1'b1, (4 * beat) / 10);
        end
        join_count[3]++;
      end
    join_none
    wait (join_count[3] == 2);
    check_status("STATUS after a channel reset of an active capture");
    cut_sector(1500);
    while (channel_mode != CH_IDLE) @(posedge clk);
    expect_quiet("after the rest of a read cut by a channel reset", 100);

    // CHANNEL RESET AGAIN DURING ITS RELEASE
    // ch_rst_n falls again 1 to 8 channel cycles after each release, so a new reset meets the FIFO handshake at
    // each step of its release. One CHANNEL_RESET ends the armed capture, and a CAPTURE offered in the first
    // cycle after the last release must give a clean read.
    arm_capture(3);
    wait_cycles(20);
    #(0.001 * (1 + random_below(1330)));
    channel_reset_on();
    capture_on = 1'b0;
    for (int high = 1; high <= 8; high++) begin
      hold_minimum();
      ch_rst_n = 1'b1;
      repeat (high) @(posedge ch_clk);
      #(0.001 * random_below(1330));
      channel_reset_on();
    end
    hold_minimum();
    ch_rst_n = 1'b1;
    expect_event(KIND_CAPTURE_END, CODE_CHANNEL_RESET, "capture cut by repeated ch_rst_n", packet, 100);
    check_capture_end(packet.word, 3, 0, "capture cut by repeated ch_rst_n");
    expect_quiet("after repeated ch_rst_n", 0);
    capture(0, 20);
    load_track(0, 1);
    load_track(0, 2);
    set_offsets(scenario_offsets);
    start_combine(scenario_mask, DET_MOSTLY);
    while (det_count < 2000) @(posedge clk);
    channel_reset(1'b0);
    finish_combine("COMBINE with a channel reset during it", output_cycles);
    check_status("STATUS after the channel resets");

    // CORE RESET
    start_combine(scenario_mask, DET_MOSTLY);
    beat = 1000 + random_below(3000);
    while (det_count < beat) @(posedge clk);
    core_reset();
    check_slice_taps(7, "READ_TAPS after a core reset");
    expect_quiet("after a core reset during a final pass", 200);

    arm_capture(0);
    start_sector(0);
    wait_sector_beat(1000);
    join_count[4] = 0;
    fork
      begin
        load_track(0, 1);
        join_count[4]++;
      end
      begin
        begin
          wait_cycles(100 + random_below(300));
          core_reset();
        end
        join_count[4]++;
      end
    join_none
    wait (join_count[4] == 2);
    cut_sector(1500);
    while (channel_mode != CH_IDLE) @(posedge clk);
    expect_quiet("after a core reset during a capture", 400);
    check_status("STATUS after the rest of a read cut by a core reset");

    capture_with_tracks(4'b0001, 0);
    run_scenario(DET_HIGH, pass_cycles, output_cycles);

    // CORE RESET WITH A DET BEAT WAITING
    // det_ready stays low from before the reset until well after the ports open, so a beat left over from the
    // cut pass would show as det_valid.
    start_combine(scenario_mask, DET_MOSTLY);
    beat = 100 + random_below(2000);
    while (det_count < beat) @(posedge clk);
    det_pattern = DET_LOW;
    for (int i = 0; i < 1000 && (det_valid !== 1'b1 || det_ready !== 1'b0); i++) @(posedge clk);
    if (det_valid !== 1'b1) fail("no det beat waiting 1000 cycles into a held final pass");
    wait_cycles(random_below(20));
    hold_det_ready = 1'b1;
    core_reset();
    wait_cycles(RESET_SETTLE);
    hold_det_ready = 1'b0;
    det_pattern = DET_HIGH;
    expect_quiet("after a core reset with a det beat waiting", 200);
    check_status("STATUS after a core reset with a det beat waiting");

    // CORE RESET IN TEST MODE
    // test_mode bypasses the reset synchronizers, and the reset rules at the ports still hold. It changes only
    // while both synchronizers are out of reset, so their outputs do not glitch.
    test_mode = 1'b1;
    wait_cycles(4);
    core_reset();
    wait_cycles(4);
    test_mode = 1'b0;
    check_slice_taps(6, "READ_TAPS after a core reset in test mode");
    check_status("STATUS after a core reset in test mode");
  endtask

  // ch_rst_n in the channel cycles of the sector's last three words (beats 8952 to 8959 with the mark in lane 0):
  // odd seeds take the odd cycles and even seeds the even ones. Each reset is followed by a clean capture of
  // another read, and reads 0 to 2 are combined at the end.
  task automatic run_late_reset();
    packet_t packet;
    longint unsigned output_cycles;
    int first_beat;
    int offset;
    int beat;
    int bound;
    string what;

    load_scenario("three_equal");
    load_tracks(0);
    load_taps();
    for (int i = 0; i < 4; i++) begin
      offset = 2 * i + int'(seed % 2);
      arm_capture(3);
      start_sector(3, 0);
      first_beat = 10 * (SECTOR_WORDS - 3) / 4;
      beat = first_beat + offset;
      what = $sformatf("ch_rst_n before sector beat %0d", beat);
      wait_sector_beat(first_beat - 40);

      // after the edge that presents the beat and before the edge that samples it
      while (sector_presented < beat) begin
        @(posedge ch_clk);
        #0.001;
      end
      if (sector_presented != beat) fail({what, ": the bench missed its reset point"});
      #(0.001 * random_below(1300));
      channel_reset_on();
      capture_on = 1'b0;
      bound = 4 * beat / 10;

      join_count[7] = 0;
      fork
        begin
          hold_minimum();
          #(0.001 * random_below(1330));
          ch_rst_n = 1'b1;
          join_count[7]++;
        end
        begin
          next_event(packet, what, 200);
          if (packet.word[63:48] !== {KIND_CAPTURE_END, CODE_CHANNEL_RESET})
            fail($sformatf("%s: expected a CHANNEL_RESET capture end, got %s", what, describe(packet.word)));
          check_capture_end(packet.word, 3, bound, what);
          check_cut_words(packet.word, what);
          join_count[7]++;
        end
      join_none
      wait (join_count[7] == 2);
      // the next CAPTURE is offered in the first cycle after ch_rst_n rises
      capture(i % 3);
      check_status("STATUS after a late channel reset and a clean capture");
    end
    set_offsets(scenario_offsets);
    combine(scenario_mask, DET_HIGH, output_cycles);
  endtask

  // Both resets together at their minimum length from a random point of a capture and a decision load.
  task automatic run_both_resets();
    load_scenario("one_read");
    load_taps();
    arm_capture(random_below(3));
    start_sector(capture_read, -1, 10);
    wait_sector_beat(200 + random_below(3000));
    join_count[5] = 0;
    fork
      begin
        load_tracks(0);
        join_count[5]++;
      end
      begin
        begin
          wait_cycles(50 + random_below(1500));
          join_count[6] = 0;
          fork
            begin
              begin
                #(0.001 * random_below(4000));
                core_reset_on();
                hold_minimum();
                #(0.001 * random_below(4000));
                core_reset_off();
              end
              join_count[6]++;
            end
            begin
              begin
                #(0.001 * random_below(4000));
                channel_reset_on();
                hold_minimum();
                #(0.001 * random_below(4000));
                channel_reset_off();
              end
              join_count[6]++;
            end
          join_none
          wait (join_count[6] == 2);
        end
        join_count[5]++;
      end
    join_none
    wait (join_count[5] == 2);
    check_status("STATUS after both resets");
    cut_sector(1500);
    while (channel_mode != CH_IDLE) @(posedge clk);
    expect_quiet("after both resets", 200);
  endtask

  // Refused commands whose packets end at the header word or one word after it, and a decision load cut at its
  // header. Every refusal drops the READ_TAPS headers that follow in its packet.
  task automatic run_refusals();
    packet_t packet;
    packet_t pass_end;
    packet_t capture_end;

    // NOTHING LOADED
    sized_command(OP_LOAD_DECISIONS, 56'h3, 1, CODE_BAD_ARGUMENT, "LOAD_DECISIONS of track 3, header alone");
    sized_command(OP_LOAD_DECISIONS, 56'h3, 2, CODE_BAD_ARGUMENT, "LOAD_DECISIONS of track 3 cut after one word");
    sized_command(OP_ADAPT, 56'h702, 2, CODE_NOT_READY, "two-word ADAPT with nothing loaded");
    sized_command(OP_COMBINE, 56'h2, 2, CODE_NOT_READY, "two-word COMBINE with nothing loaded");
    check_status("STATUS after refusals with nothing loaded");

    // NO READ VALID
    load_tracks(0);
    check_status("STATUS with the three tracks loaded");
    sized_command(OP_ADAPT, 56'h700, 2, CODE_NOT_READY, "two-word ADAPT with an empty mask");
    sized_command(OP_ADAPT, 56'h702, 2, CODE_NOT_READY, "two-word ADAPT of a read not captured");
    sized_command(OP_COMBINE, 56'h2, 2, CODE_NOT_READY, "two-word COMBINE of a read not captured");
    check_status("STATUS after refusals with no read valid");

    // CAPTURE ARMED, THEN ACTIVE
    arm_capture(1);
    sized_command(OP_CAPTURE, 56'h2, 2, CODE_BUSY, "two-word CAPTURE with a capture armed");
    start_sector(1, -1, 20);
    wait_sector_beat(300);
    sized_command(OP_CAPTURE, 56'h3, 2, CODE_BUSY, "two-word CAPTURE with a capture active");
    finish_capture(1);
    check_status("STATUS after the capture of read 1");

    // VALID READ, CAPTURE ARMED
    arm_capture(2);
    sized_command(OP_ADAPT, 56'h702, 2, CODE_NOT_READY, "two-word ADAPT of a valid read with a capture armed");
    sized_command(OP_COMBINE, 56'h2, 2, CODE_NOT_READY, "two-word COMBINE of a valid read with a capture armed");
    send_command(OP_ABORT);
    capture_on = 1'b0;
    expect_event(KIND_CAPTURE_END, CODE_ABORTED, "ABORT after refusals with a capture armed", capture_end);
    check_capture_end(capture_end.word, 2, 0, "ABORT after refusals with a capture armed");
    expect_response(OP_ABORT, CODE_OK, "ABORT after refusals with a capture armed", packet);
    if (packet.number < capture_end.number) fail("ABORT response before its capture end");
    check_status("STATUS after ABORT");

    // DECISION LOAD CUT AT ITS HEADER
    // The load starts when its header is taken, so track 2 is unmarked in the LENGTH response and after it.
    sized_command(OP_LOAD_DECISIONS, 56'h2, 1, CODE_LENGTH, "LOAD_DECISIONS of loaded track 2, header alone");
    check_status("STATUS after a LOAD_DECISIONS of track 2 cut at its header");
    sized_command(OP_ADAPT, 56'h702, 2, CODE_NOT_READY, "two-word ADAPT with track 2 not loaded");
    sized_command(OP_COMBINE, 56'h2, 2, CODE_NOT_READY, "two-word COMBINE with track 2 not loaded");
    load_track(0, 2);

    // WHILE AN ADAPTATION PASS RUNS
    // BUSY comes before the other refusals, so track 3 and an empty mask get BUSY here as well.
    send_command(OP_ADAPT, {4'd7, 4'b0, 4'b0010});
    pass_on = 1'b1;
    sized_command(OP_LOAD_TAPS, '0, 1, CODE_BUSY, "LOAD_TAPS header alone with a pass running");
    sized_command(OP_LOAD_DECISIONS, 56'h1, 1, CODE_BUSY,
                  "LOAD_DECISIONS of track 1, header alone, with a pass running");
    sized_command(OP_LOAD_DECISIONS, 56'h3, 1, CODE_BUSY,
                  "LOAD_DECISIONS of track 3, header alone, with a pass running");
    sized_command(OP_ADAPT, 56'h702, 2, CODE_BUSY, "two-word ADAPT with a pass running");
    sized_command(OP_ADAPT, 56'h700, 2, CODE_BUSY, "two-word ADAPT with an empty mask and a pass running");
    sized_command(OP_COMBINE, 56'h2, 2, CODE_BUSY, "two-word COMBINE with a pass running");
    sized_command(OP_READ_TAPS, 56'h5, 2, CODE_BUSY, "two-word READ_TAPS with a pass running");
    sized_command(OP_CAPTURE, 56'h3, 2, CODE_BUSY, "two-word CAPTURE with a pass running");
    check_status("STATUS with a pass running after the refusals");
    expect_event(KIND_PASS_END, CODE_OK, "ADAPT met by refusals", pass_end);
    expect_response(OP_ADAPT, CODE_OK, "ADAPT met by refusals", packet);
    if (packet.number < pass_end.number) fail("ADAPT response before its pass-end event");
    pass_on = 1'b0;
    check_status("STATUS after the pass met by refusals");
  endtask

  // Power-up with rst_n alone and a CAPTURE offered as it rises, ch_rst_n held with and without a capture armed,
  // then both resets with ch_rst_n held 300 cycles past rst_n. The reads captured are combined against the model.
  task automatic run_channel_held();
    packet_t packet;
    packet_t capture_end;
    longint unsigned pass_cycles;
    longint unsigned output_cycles;
    longint unsigned moved;
    longint unsigned core_start;
    longint unsigned channel_start;
    longint unsigned released;

    // POWER-UP WITH RST_N ALONE
    // ch_rst_n is high from time zero, so the channel side starts from its power-up state and not from a reset.
    #0.001;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    watch_reset = 1'b1;
    hold_minimum();
    #(0.001 * random_below(1240));
    watch_ports = 1'b1;
    open_after_reset(header(OP_CAPTURE, 56'h0), "CAPTURE offered as rst_n rose at power-up");
    expect_response(OP_CAPTURE, CODE_OK, "CAPTURE offered as rst_n rose at power-up", packet, 200);
    mark_armed(0);
    check_flags(packet.word, "CAPTURE offered as rst_n rose at power-up");
    start_sector(0, -1, 20);
    wait_sector_beat(400);
    load_tracks(0);
    finish_capture(0);
    check_status("STATUS after the capture at power-up");

    // CHANNEL RESET HELD, NO CAPTURE
    #(0.001 * (1 + random_below(1330)));
    channel_reset_on();
    wait_cycles(40);
    held_capture(0, "of a valid read with ch_rst_n held");

    // CAPTURE AS THE CHANNEL RESET ENDS
    // ch_rst_n rises 15 to 16 cycles after the CAPTURE header moves, so the capture must be armed and clean.
    moved = header_cycle;
    join_count[10] = 0;
    fork
      begin
        command(OP_CAPTURE, 56'h1, CODE_OK, "CAPTURE with ch_rst_n rising 15 to 16 cycles after its header");
        mark_armed(1);
        join_count[10]++;
      end
      begin
        begin
          for (int i = 0; i < 100 && header_cycle == moved; i++) @(posedge clk);
          if (header_cycle == moved) fail("CAPTURE with ch_rst_n held: header not taken in 100 clk cycles");
          repeat (15) @(posedge clk);
          #(clk_period * random_below(1000) / 1000.0);
          ch_rst_n = 1'b1;
        end
        join_count[10]++;
      end
    join_none
    wait (join_count[10] == 2);
    start_sector(1, -1, 20);
    finish_capture(1);
    check_status("STATUS after a capture armed as ch_rst_n rose");

    // CAPTURE CUT BY A HELD CHANNEL RESET
    arm_capture(2);
    wait_cycles(20);
    #(0.001 * (1 + random_below(1330)));
    channel_reset_on();
    capture_on = 1'b0;
    expect_event(KIND_CAPTURE_END, CODE_CHANNEL_RESET, "armed capture met by a held ch_rst_n", capture_end, 200);
    check_capture_end(capture_end.word, 2, 0, "armed capture met by a held ch_rst_n");
    check_cut_words(capture_end.word, "armed capture met by a held ch_rst_n");
    wait_cycles(16);
    held_capture(1, "with ch_rst_n held after it cut a capture");

    // The next CAPTURE is offered in the first cycle after ch_rst_n rises.
    #(0.001 * random_below(1330));
    ch_rst_n = 1'b1;
    arm_capture(2);
    send_command(OP_ABORT);
    capture_on = 1'b0;
    expect_event(KIND_CAPTURE_END, CODE_ABORTED, "ABORT of a capture armed as ch_rst_n rose", capture_end);
    check_capture_end(capture_end.word, 2, 0, "ABORT of a capture armed as ch_rst_n rose");
    expect_response(OP_ABORT, CODE_OK, "ABORT of a capture armed as ch_rst_n rose", packet);
    if (packet.number < capture_end.number) fail("ABORT response before its capture end");
    check_status("STATUS after the held channel resets");

    load_scenario("two_reads");
    run_scenario(DET_HIGH, pass_cycles, output_cycles);

    // BOTH RESETS, CH_RST_N HELD PAST RST_N
    #(0.001 * (1 + random_below(1240)));
    core_reset_on();
    channel_reset_on();
    core_start = cycle;
    channel_start = ch_cycle;
    wait (cycle >= core_start + RESET_CYCLES + 1 && ch_cycle >= channel_start + RESET_CYCLES + 1);
    #(0.001 * random_below(1240));
    released = cycle;
    open_after_reset(header(OP_STATUS, '0), "STATUS offered as rst_n rose with ch_rst_n held");
    expect_response(OP_STATUS, CODE_OK, "STATUS offered as rst_n rose with ch_rst_n held", packet, 100);
    check_flags(packet.word, "STATUS offered as rst_n rose with ch_rst_n held");
    held_capture(0, "after rst_n rose with ch_rst_n held");
    wait (cycle >= released + 300);
    #(0.001 * random_below(1330));
    ch_rst_n = 1'b1;
    wait_cycles(16);
    load_scenario("one_read");
    capture_with_tracks(scenario_mask, scenario_tracks, 20);
    run_scenario(DET_HIGH, pass_cycles, output_cycles);
  endtask

  // The packets answered with STATUS's kind after the power-on reset, behind a held m_axis, with a capture
  // armed and after a core reset. Every run sends them once more at its end.
  task automatic run_revision();
    packet_t packet;
    packet_t capture_end;
    check_status_kinds("after the power-on reset");

    // BEHIND A HELD M_AXIS
    // The first four answers fill the output register and the queue, so the parser holds the fifth.
    m_pattern = M_LOW;
    wait_cycles(2);
    join_count[8] = 0;
    fork
      begin
        check_status_kinds("behind a held m_axis");
        join_count[8]++;
      end
      begin
        begin
          wait_cycles(300);
          m_pattern = M_RANDOM;
        end
        join_count[8]++;
      end
    join_none
    wait (join_count[8] == 2);

    // WITH A CAPTURE ARMED
    arm_capture(1);
    check_status_kinds("with a capture armed");
    send_command(OP_ABORT);
    capture_on = 1'b0;
    expect_event(KIND_CAPTURE_END, CODE_ABORTED, "ABORT after the STATUS kinds", capture_end);
    check_capture_end(capture_end.word, 1, 0, "ABORT after the STATUS kinds");
    expect_response(OP_ABORT, CODE_OK, "ABORT after the STATUS kinds", packet);
    if (packet.number < capture_end.number) fail("ABORT response before its capture end");

    // AFTER A CORE RESET
    core_reset();
    check_status_kinds("after a core reset");
  endtask

  // MAIN
  bit run_started = 1'b0;
  bit run_finished = 1'b0;

  initial begin
    real period;
    int unsigned watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    for (int i = 0; i < test_name.len(); i++) random_state = {random_state[26:0], random_state[31:27]} ^ test_name[i];
    if (random_state == 0) random_state = 32'h1;
    void'(random_word());
    junk_headers = test_name != "workload";
    clear_flags();

    case (test_name)
      "workload": watchdog_us = 120;
      "late_reset", "both_resets": watchdog_us = 200;
      "det_ready", "reads": watchdog_us = 250;
      default: watchdog_us = 150;
    endcase
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(0.001 * random_below(1333));
        forever begin
          ch_clk = 1'b1;
          #(ch_high);
          ch_clk = 1'b0;
          #(ch_low);
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
      end
    join_none

    $display("RUN %s seed %0d: clk %0.4f ns, ch_clk %0.4f ns", test_name, seed, clk_period, ch_high + ch_low);
    load_channel();
    // channel_held powers up with rst_n alone
    if (test_name != "channel_held") power_on();
    run_started = 1'b1;
    wait (run_finished);
    expect_quiet("at the end of the run");
    check_status_kinds("at the end of the run");
    expect_quiet("after the STATUS kinds at the end of the run");
    if (!failed) begin
      $display("RUN %s finished at %0.1f us, %0d clk cycles", test_name, $realtime / 1000.0, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

  // Every run is its own process, which keeps each generated simulation function small.

  int run_number = -1;

  initial begin
    wait (run_started);
    case (test_name)
      "workload": run_number = 0;
      "det_ready": run_number = 1;
      "reads": run_number = 2;
      "packets": run_number = 3;
      "resets": run_number = 4;
      "late_reset": run_number = 5;
      "both_resets": run_number = 6;
      "low_rail": run_number = 7;
      "revision": run_number = 8;
      "refusals": run_number = 9;
      "channel_held": run_number = 10;
      default: fail({"unknown test ", test_name});
    endcase
  end

  initial begin
    wait (run_number == 0);
    run_workload();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 1);
    run_det_ready();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 2);
    run_reads();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 3);
    run_packets();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 4);
    run_resets();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 5);
    run_late_reset();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 6);
    run_both_resets();
    run_late_reset();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 7);
    run_low_rail();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 8);
    run_revision();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 9);
    run_refusals();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 10);
    run_channel_held();
    run_finished = 1'b1;
  end

endmodule
