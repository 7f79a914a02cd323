// Pass control of a slice: settings, busy, group issue and the valid bits of every stage.
module mrc_slice_control
  import mrc_pkg::*;
#(
  localparam int PHASES = (POSITIONS % 5 == 0 ? 1 : 5) * (POSITIONS % 2 == 0 ? 1 : 2),
  localparam int PHASE_W = $clog2(PHASES),
  localparam int GROUP_W = $clog2(GROUPS)
) (
  input  logic                    clk,
  input  logic                    reset,

  // commands
  input  logic                    pass_start,
  input  logic                    start_final,
  input  logic [READS-1:0]        start_mask,
  input  logic [3:0]              start_step,
  input  logic                    credit,
  input  logic                    primed,          // decision windows filled

  // settings
  output logic                    busy,
  output logic                    pass_final,
  output logic [READS-1:0]        pass_mask,
  output logic [READS-1:0][3:0]   pass_step,       // a copy for the taps of each read

  // F0
  output logic                    f0_valid,
  output logic                    f0_fetch,
  output logic [5:0]              f0_row,
  output logic [2:0]              f0_rotation,

  // F2
  output logic                    f2_valid,
  output logic [PHASE_W-1:0]      f2_phase,
  output logic                    f2_fetch,
  output logic [2:0]              f2_rotation,
  output logic [5:0]              f2_offset,
  output logic                    f2_shift,
  output logic                    f2_first,
  output logic                    f2_last,

  // C, G and U, W1 and W2
  output logic [POSITIONS-1:0]    c_lanes,
  output logic                    g_valid,
  output logic                    u_valid,
  output logic                    res_valid,
  output logic [POSITIONS-1:0]    res_mask
);

  // The last group at P = 6 holds four positions.
  localparam logic [POSITIONS-1:0] LAST_MASK = POSITIONS'((1 << LAST_LANES) - 1);
  localparam int LAST_OFFSET = ((GROUPS - 1) * POSITIONS) % 10;
  localparam logic LAST_FETCH = LAST_OFFSET == 0 || LAST_OFFSET + LAST_LANES > 10;

  logic                issue;
  logic                issued_all;
  logic [GROUP_W-1:0]  group;
  logic [PHASE_W-1:0]  phase;
  logic [5:0]          offset;
  logic                f0_first;
  logic                f0_last;
  logic                f0_shift;
  logic                f1_valid;
  logic [PHASE_W-1:0]  f1_phase;
  logic                f1_fetch;
  logic [2:0]          f1_rotation;
  logic [5:0]          f1_offset;
  logic                f1_shift;
  logic                f1_first;
  logic                f1_last;
  logic                c_valid;
  logic                c_last;
  logic                g_last;
  logic                u_last;
  logic                w2_valid;
  logic                w2_last;
  logic                res_last;
  logic [6:0]          offset_next;

  // SETTINGS
  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_final <= start_final;
      pass_mask <= start_mask;
      for (int read = 0; read < READS; read++) begin
        pass_step[read] <= start_step;
      end
    end
  end

  // BUSY
  // Busy falls after the last tap update of an adaptation pass, or after the cycle in which the
  // last result of a final pass is on the outputs.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (pass_start) begin
      busy <= 1'b1;
    end else if ((u_valid && u_last) || (res_valid && res_last)) begin
      busy <= 1'b0;
    end
  end

  // GROUP ISSUE
  assign issue = busy && primed && !issued_all && !(f0_valid && f0_last) && (!pass_final || credit);

  always_ff @(posedge clk) begin
    if (reset) begin
      f0_valid <= 1'b0;
      issued_all <= 1'b0;
    end else begin
      f0_valid <= issue;
      if (pass_start) begin
        issued_all <= 1'b0;
      end else if (f0_valid && f0_last) begin
        issued_all <= 1'b1;
      end
    end
  end

  // GROUP COUNTERS
  // The sample word of a group is fetched by the group that first touches it, so a fetch
  // advances the word counter, kept as row (word / 7) and rotation (word mod 7).
  always_comb begin
    f0_first = group == '0;
    f0_last = group == GROUP_W'(GROUPS - 1);
    f0_fetch = LAST_FETCH;
    for (int index = 0; index < PHASES; index++) begin
      if (!f0_last && phase == PHASE_W'(index)) begin
        f0_fetch = (index * POSITIONS) % 10 == 0 || (index * POSITIONS) % 10 + POSITIONS > 10;
      end
    end
  end

  assign offset_next = {1'b0, offset} + 7'(POSITIONS);
  assign f0_shift = offset_next[6] && !f0_last;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      group <= '0;
      phase <= '0;
      offset <= '0;
      f0_row <= '0;
      f0_rotation <= '0;
    end else if (f0_valid) begin
      group <= group + 1'b1;
      offset <= offset_next[5:0];
      if (phase == PHASE_W'(PHASES - 1)) begin
        phase <= '0;
      end else begin
        phase <= phase + 1'b1;
      end
      if (f0_fetch) begin
        if (f0_rotation == 3'd6) begin
          f0_rotation <= '0;
          f0_row <= f0_row + 1'b1;
        end else begin
          f0_rotation <= f0_rotation + 1'b1;
        end
      end
    end
  end

  // STAGE VALID BITS
  always_ff @(posedge clk) begin
    if (reset) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      c_valid <= 1'b0;
      g_valid <= 1'b0;
      u_valid <= 1'b0;
      w2_valid <= 1'b0;
      res_valid <= 1'b0;
      res_mask <= '0;
    end else begin
      f1_valid <= f0_valid;
      f2_valid <= f1_valid;
      c_valid <= f2_valid;
      g_valid <= c_valid;
      u_valid <= g_valid && !pass_final;
      w2_valid <= g_valid && pass_final;
      res_valid <= w2_valid;
      if (!w2_valid) begin
        res_mask <= '0;
      end else if (w2_last) begin
        res_mask <= LAST_MASK;
      end else begin
        res_mask <= '1;
      end
    end
  end

  // GROUP PIPELINE
  always_ff @(posedge clk) begin
    f1_phase <= phase;
    f1_fetch <= f0_fetch;
    f1_rotation <= f0_rotation;
    f1_offset <= offset;
    f1_shift <= f0_shift;
    f1_first <= f0_first;
    f1_last <= f0_last;
    f2_phase <= f1_phase;
    f2_fetch <= f1_fetch;
    f2_rotation <= f1_rotation;
    f2_offset <= f1_offset;
    f2_shift <= f1_shift;
    f2_first <= f1_first;
    f2_last <= f1_last;
    c_last <= f2_last;
    g_last <= c_last;
    u_last <= g_last;
    w2_last <= g_last;
    res_last <= w2_last;
  end

  assign c_lanes = c_last ? LAST_MASK : '1;

endmodule
