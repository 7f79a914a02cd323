// Slice netlist from an all-X start: control outputs known once rst_n has acted, data outputs known whenever valid.
`timescale 1ns/1ps

module reset_x_slice_tb;

  localparam int RESET_CYCLES = 32;
  localparam int TAPS = 40;
  localparam logic [2:0] TAP_READ = 3'd3;
  localparam logic [2:0] SLICE = 3'd3;

  logic clk = 1'b0;
  int   cycle = 0;

  always #0.625 clk = ~clk;
  always @(posedge clk) cycle++;

  // DUT
  logic        rst_n = 1'b0;
  logic        bc_valid = 1'b0;
  logic [2:0]  bc_op = '0;
  logic [2:0]  bc_slice = '0;
  logic [63:0] bc_data = '0;
  wire         res_valid;
  wire         res_busy;
  wire  [3:0]  res_mask;
  wire  [31:0] res_data;
  wire         tap_valid;
  wire  [13:0] tap_data;
  wire  [3:0]  scan_out;

  mrc_slice dut (
    .clk(clk), .rst_n(rst_n), .slice_id(SLICE),
    .bc_valid(bc_valid), .bc_op(bc_op), .bc_slice(bc_slice), .bc_bank(3'd0), .bc_addr(8'd0), .bc_data(bc_data),
    .rt_valid(1'b0), .rt_kind(2'd0), .rt_slice(3'd0), .rt_index(6'd0), .rt_data(17'd0),
    .res_valid(res_valid), .res_busy(res_busy), .res_mask(res_mask), .res_data(res_data),
    .tap_valid(tap_valid), .tap_data(tap_data),
    .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out)
  );

  // MONITOR
  int errors = 0;
  bit watching = 1'b0;
  int known_from = -1;
  int tap_beats = 0;
  string phase = "rst_n from all-X";

  function automatic void error(string message);
    errors++;
    if (errors <= 10) $display("RESET-X ERROR at cycle %0d (%s): %s", cycle, phase, message);
  endfunction

  always @(negedge clk) begin
    logic [2:0] control;
    control = {res_valid, res_busy, tap_valid};
    if (!watching) begin
      if ($isunknown(control)) known_from = -1;
      else if (known_from < 0) known_from = cycle;
    end else if ($isunknown(control)) begin
      error($sformatf("control output unknown: res_valid %b res_busy %b tap_valid %b", res_valid, res_busy, tap_valid));
    end
    if (res_valid === 1'b1 && $isunknown({res_mask, res_data}))
      error($sformatf("res_mask %h res_data %h while res_valid is high", res_mask, res_data));
    if (tap_valid === 1'b1) begin
      tap_beats++;
      if ($isunknown(tap_data)) error($sformatf("tap_data %h while tap_valid is high", tap_data));
    end
  end

  // STEPS
  task automatic hold_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    if (!watching) begin
      watching = 1'b1;
      if (known_from < 0) error("control outputs still unknown at the end of the minimum reset");
      else $display("control outputs known from clk cycle %0d of the first reset", known_from);
    end
    rst_n = 1'b1;
  endtask

  task automatic tap_read();
    @(negedge clk);
    bc_valid = 1'b1;
    bc_op = TAP_READ;
    bc_slice = SLICE;
    bc_data = '0;
    @(negedge clk);
    bc_valid = 1'b0;
  endtask

  task automatic expect_taps(input string label);
    tap_beats = 0;
    tap_read();
    repeat (TAPS + 10) @(negedge clk);
    if (tap_beats != TAPS) error($sformatf("%0d tap beats, expected %0d", tap_beats, TAPS));
    else $display("%s: %0d taps read", label, TAPS);
  endtask

  initial begin
    #5000;
    $fatal(1, "RESET-X FAIL: time-out at 5 us");
  end

  initial begin
    hold_reset();
    phase = "after rst_n";
    repeat (10) @(negedge clk);
    expect_taps(phase);

    phase = "rst_n during a tap read";
    tap_read();
    repeat (10) @(negedge clk);
    hold_reset();
    phase = "after the second rst_n";
    repeat (10) @(negedge clk);
    expect_taps(phase);

    if (errors > 0) $fatal(1, "RESET-X FAIL: %0d errors", errors);
    $display("RESET-X PASS: %0d clk cycles", cycle);
    $finish;
  end

endmodule
