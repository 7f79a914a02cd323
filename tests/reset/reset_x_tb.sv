// Resets from an all-X start: control outputs known once a reset has acted, data outputs known whenever valid.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 32;      // minimum assertion, in cycles of each clock
  localparam int RESET_SETTLE = 48;      // rst_n rise to s_axis_tready
  localparam int WAIT_CYCLES = 400;      // longest wait for a response

  localparam logic [7:0] CAPTURE = 8'h04;
  localparam logic [7:0] READ_TAPS = 8'h08;
  localparam logic [7:0] STATUS = 8'h09;
  localparam logic [7:0] CAPTURE_END = 8'hC0;
  localparam logic [7:0] CHANNEL_RESET = 8'd7;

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
  logic        rst_n = 1'b0;
  logic        ch_rst_n = 1'b0;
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
  int          core_reset_edges = 0;     // clk edges seen with rst_n low, since it last fell

  always @(posedge clk) core_reset_edges <= rst_n === 1'b0 ? core_reset_edges + 1 : 0;

  petrel_mrc dut (
    .clk(clk), .rst_n(rst_n), .ch_clk(ch_clk), .ch_rst_n(ch_rst_n),
    .ch_sample(24'd0), .ch_valid(1'b0), .ch_sector(4'd0),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .det_data(det_data), .det_valid(det_valid), .det_ready(1'b1),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(36'd0), .scan_out(scan_out)
  );

  // RESULTS
  int errors = 0;
  bit watching = 1'b0;                   // set once the first reset has acted
  int known_from = -1;                   // cycle from which every control output was known
  int words_checked = 0;
  int det_beats = 0;
  string phase = "both resets from all-X";

  function automatic void error(string message);
    errors++;
    if (errors <= 10) $display("RESET-X ERROR at cycle %0d (%s): %s", cycle, phase, message);
  endfunction

  // MONITOR
  // Sampled mid-cycle, where every clk output has settled.
  logic [63:0] words [$];

  always @(negedge clk) begin
    logic [3:0] control;
    control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, det_valid};
    if (!watching) begin
      if ($isunknown(control)) known_from = -1;
      else if (known_from < 0) known_from = cycle;
    end else begin
      if ($isunknown(control))
        error($sformatf("control output unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b det_valid %b",
                        s_axis_tready, m_axis_tvalid, m_axis_tlast, det_valid));
      if (core_reset_edges > 0 && {s_axis_tready, m_axis_tvalid, det_valid} !== 3'b000)
        error($sformatf("s_axis_tready %b m_axis_tvalid %b det_valid %b while rst_n is low",
                        s_axis_tready, m_axis_tvalid, det_valid));
    end
    if (m_axis_tvalid === 1'b1) begin
      words_checked++;
      if ($isunknown(m_axis_tdata)) error($sformatf("m_axis_tdata %h while m_axis_tvalid is high", m_axis_tdata));
      words.push_back(m_axis_tdata);
    end
    if (det_valid === 1'b1) begin
      det_beats++;
      if ($isunknown(det_data)) error($sformatf("det_data %h while det_valid is high", det_data));
    end
  end

  // COMMANDS
  task automatic send(input logic [63:0] word);
    bit taken;
    @(negedge clk);
    s_axis_tdata = word;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b1;
    for (int wait_count = 0; ; wait_count++) begin
      if (wait_count > WAIT_CYCLES) begin
        error($sformatf("command %h not taken in %0d cycles", word[63:56], WAIT_CYCLES));
        break;
      end
      #0.3;
      taken = s_axis_tready === 1'b1;
      @(negedge clk);
      if (taken) break;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Waits for a word of the given kind, and for count - 1 more words after it
  task automatic expect_word(input logic [7:0] kind, input int count = 1, input int code = -1);
    int seen;
    seen = 0;
    for (int wait_count = 0; wait_count < WAIT_CYCLES; wait_count++) begin
      while (words.size() > 0) begin
        logic [63:0] word;
        word = words.pop_front();
        if (seen > 0) seen++;
        else if (word[63:56] === kind) begin
          seen = 1;
          if (code >= 0 && word[55:48] !== 8'(code))
            error($sformatf("word %h has code %0d, expected %0d", word, word[55:48], code));
        end
        if (seen == count) return;
      end
      @(negedge clk);
    end
    error($sformatf("no word of kind %h within %0d cycles", kind, WAIT_CYCLES));
  endtask

  // Holds each reset for the minimum in both clocks
  task automatic hold_resets(input bit core, input bit channel);
    int clk_start, ch_start;
    clk_start = cycle;
    ch_start = ch_cycle;
    if (core) rst_n = 1'b0;
    if (channel) ch_rst_n = 1'b0;
    wait (cycle >= clk_start + RESET_CYCLES && ch_cycle >= ch_start + RESET_CYCLES);
    if (!watching) begin
      watching = 1'b1;
      if (known_from < 0) error("control outputs still unknown at the end of the minimum reset");
      else $display("control outputs known from clk cycle %0d of the first reset", known_from);
    end
    @(negedge ch_clk);
    ch_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int start;
    start = cycle;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      if (cycle > start + RESET_SETTLE + 2) begin
        error($sformatf("s_axis_tready still low %0d cycles after rst_n rose", RESET_SETTLE));
        return;
      end
    end
  endtask

  task automatic exercise(input string label);
    int errors_before;
    errors_before = errors;
    send({STATUS, 56'd0});
    expect_word({2'b10, STATUS[5:0]});
    send({READ_TAPS, 53'd0, 3'd5});
    expect_word({2'b10, READ_TAPS[5:0]}, 11, 0);
    if (errors == errors_before) $display("%s: STATUS and READ_TAPS answered", label);
  endtask

  // SEQUENCE
  initial begin
    #20000;
    error("time-out at 20 us");
    $fatal(1, "RESET-X FAIL: time-out");
  end

  initial begin
    hold_resets(1, 1);
    phase = "after both resets";
    wait_ready();
    exercise(phase);

    // A capture armed when the channel reset comes ends with CHANNEL_RESET.
    send({CAPTURE, 56'd0});
    expect_word({2'b10, CAPTURE[5:0]});
    phase = "ch_rst_n alone";
    hold_resets(0, 1);
    expect_word(CAPTURE_END, 1, CHANNEL_RESET);
    phase = "after ch_rst_n alone";
    repeat (RESET_SETTLE) @(negedge clk);
    exercise(phase);

    phase = "rst_n alone";
    fork
      send({READ_TAPS, 53'd0, 3'd2});
    join_none
    repeat (20) @(negedge clk);
    hold_resets(1, 0);
    disable fork;
    s_axis_tvalid = 1'b0;
    words.delete();
    phase = "after rst_n alone";
    wait_ready();
    exercise(phase);
    repeat (100) @(negedge clk);

    $display("%0d m_axis words and %0d det beats checked, det_valid %s", words_checked, det_beats,
             det_beats > 0 ? "rose" : "never rose, so det_data was not checked");
    if (errors > 0) $fatal(1, "RESET-X FAIL: %0d errors", errors);
    $display("RESET-X PASS: %0d clk cycles", cycle);
    $finish;
  end

endmodule
