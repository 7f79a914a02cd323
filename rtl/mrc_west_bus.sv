// West end of the buses: broadcast arbitration and tap-sum beats into channel 0.
module mrc_west_bus
  import mrc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // CAPTURE WRITES, FIRST PRIORITY
  input  logic                  capture_valid,
  input  logic [2:0]            capture_slice,
  input  logic [2:0]            capture_bank,
  input  logic [7:0]            capture_addr,
  input  logic [63:0]           capture_data,

  // DECISION WRITES
  input  logic                  decision_valid,
  input  logic [2:0]            decision_slice,
  input  logic [7:0]            decision_addr,
  input  logic [63:0]           decision_data,

  // TAP LOADS
  input  logic                  tap_valid,
  input  logic [5:0]            tap_index,
  input  logic [TAP_W-1:0]      tap_value,

  // PASS CONTROL
  input  logic                  pass_valid,
  input  logic [2:0]            pass_op,
  input  logic [2:0]            pass_slice,
  input  logic [63:0]           pass_data,

  output logic                  grant,

  // TAP-SUM BEATS
  input  logic                  inject_valid,
  input  logic [5:0]            inject_index,

  // CHANNEL 0 INPUTS
  output logic [BC_W-1:0]       bc,
  output logic                  res_valid,
  output logic [RES_DATA_W-1:0] res_data
);

  logic        valid;
  logic [2:0]  op;
  logic [2:0]  slice;
  logic [2:0]  bank;
  logic [7:0]  addr;
  logic [63:0] data;

  // Decision writes, tap loads and pass ops never overlap, because the parser takes one packet at a time
  assign grant = !capture_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= capture_valid || decision_valid || tap_valid || pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      op <= BC_WRITE;
      slice <= capture_slice;
      bank <= capture_bank;
      addr <= capture_addr;
      data <= capture_data;
    end else if (decision_valid) begin
      op <= BC_WRITE;
      slice <= decision_slice;
      bank <= 3'(DECISION_BANK);
      addr <= decision_addr;
      data <= decision_data;
    end else if (tap_valid) begin
      op <= BC_TAP_LOAD;
      addr <= {2'd0, tap_index};
      data <= {{(64 - TAP_W){1'b0}}, tap_value};
    end else if (pass_valid) begin
      op <= pass_op;
      slice <= pass_slice;
      data <= pass_data;
    end
  end

  assign bc = {valid, op, slice, bank, addr, data};

  // TAP-SUM BEATS: zero sum, index in data 22:17
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= inject_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid) begin
      res_data <= {{(RES_DATA_W - TAP_SUM_W - 6){1'b0}}, inject_index, {TAP_SUM_W{1'b0}}};
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(decision_valid && tap_valid) && !(decision_valid && pass_valid) && !(tap_valid && pass_valid))
        else $error("two broadcast sources at once");
    end
  end

endmodule
