// One Petrel-MRC slice: eight banks, the LMS cancellers of four reads and the output weighting.
module mrc_slice
  import mrc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [2:0]                    slice_id,

  // broadcast bus
  input  logic                          bc_valid,
  input  logic [BC_OP_W-1:0]            bc_op,
  input  logic [2:0]                    bc_slice,
  input  logic [2:0]                    bc_bank,
  input  logic [7:0]                    bc_addr,
  input  logic [63:0]                   bc_data,

  // return bus
  input  logic                          rt_valid,
  input  logic [1:0]                    rt_kind,
  input  logic [2:0]                    rt_slice,
  input  logic [5:0]                    rt_index,
  input  logic [TAP_SUM_W-1:0]          rt_data,

  // result bus
  output logic                          res_valid,
  output logic                          res_busy,
  output logic [POSITIONS-1:0]          res_mask,
  output logic [OUT_W*POSITIONS-1:0]    res_data,

  // tap read
  output logic                          tap_valid,
  output logic [TAP_W-1:0]              tap_data,

  // scan, stitched in the layout flow
  input  logic                          scan_en,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out
);

  localparam int PHASES = (POSITIONS % 5 == 0 ? 1 : 5) * (POSITIONS % 2 == 0 ? 1 : 2);
  localparam int PHASE_W = $clog2(PHASES);
  localparam int WINDOW = POSITIONS + 4;

  // input registers
  logic                                          rst_n_q;
  logic                                          reset;
  logic [2:0]                                    slice_id_q;
  logic                                          bc_valid_q;
  logic [BC_OP_W-1:0]                            bc_op_q;
  logic [2:0]                                    bc_slice_q;
  logic [2:0]                                    bc_bank_q;
  logic [7:0]                                    bc_addr_q;
  logic [63:0]                                   bc_data_q;
  logic                                          rt_valid_q;
  logic [1:0]                                    rt_kind_q;
  logic [2:0]                                    rt_slice_q;
  logic [5:0]                                    rt_index_q;
  logic [TAP_W-1:0]                              rt_tap_q;
  logic [TAP_SUM_W-TAP_W-1:0]                    unused_rt_data;
  logic [3:0]                                    unused_scan_in;

  // commands
  logic                                          bank_write;
  logic                                          bc_tap_load;
  logic                                          rt_tap_load;
  logic                                          tap_load;
  logic [5:0]                                    tap_load_index;
  logic [TAP_W-1:0]                              tap_load_value;
  logic                                          pass_start;
  logic                                          tap_read_start;
  logic                                          tap_read_selected;
  logic                                          credit;

  // control
  logic                                          busy;
  logic                                          pass_final;
  logic [READS-1:0]                              pass_mask;
  logic [READS-1:0][3:0]                         pass_step;
  logic                                          primed;
  logic                                          f0_valid;
  logic                                          f0_fetch;
  logic [5:0]                                    f0_row;
  logic [2:0]                                    f0_rotation;
  logic                                          f2_valid;
  logic [PHASE_W-1:0]                            f2_phase;
  logic                                          f2_fetch;
  logic [2:0]                                    f2_rotation;
  logic [5:0]                                    f2_offset;
  logic                                          f2_shift;
  logic                                          f2_first;
  logic                                          f2_last;
  logic [POSITIONS-1:0]                          c_lanes;
  logic                                          g_valid;
  logic                                          u_valid;

  // banks
  logic [7:0]                                    bank_enable;
  logic [7:0]                                    bank_write_enable;
  logic [7:0][7:0]                               bank_address;
  logic [7:0][63:0]                              bank_data;
  logic [SAMPLE_BANKS-1:0][59:0]                 sample_data;
  logic [SAMPLE_BANKS-1:0][3:0]                  unused_sample_top;
  logic                                          land_valid;
  logic [1:0]                                    land_track;
  logic                                          land_push;

  // datapath
  logic [READS-1:0][POSITIONS-1:0][SAMPLE_W-1:0] c_sample;
  logic [READS-1:0][1:0][WINDOW-1:0]             c_plus;
  logic [READS-1:0][1:0][WINDOW-1:0]             c_minus;
  logic [POSITIONS-1:0][10:0]                    c_reference_row;
  logic [POSITIONS-1:0][3:0]                     c_plus_count;
  logic [READS-1:0][POSITIONS-1:0][ERROR_W-1:0]  error;
  logic [READS-1:0][POSITIONS-1:0][OUT_W-1:0]    short_sample;
  logic [READS-1:0][POSITIONS-1:0][1:0]          unused_error_fraction;
  logic [READS-1:0][1:0][WINDOW-1:0]             g_plus;
  logic [READS-1:0][1:0][WINDOW-1:0]             g_minus;
  logic [1:0][TAPS_PER_SIDE-1:0][2:0]            g_minus_count;
  logic [TAPS-1:0][GRADIENT_W-1:0]               gradient;
  logic [TAPS-1:0][TAP_W-1:0]                    tap;
  logic [POSITIONS-1:0][OUT_W-1:0]               result;

  // clock gates
  logic                                          tap_clock_enable;
  logic                                          tap_clk;
  logic                                          gradient_clock_enable;
  logic                                          gradient_clk;
  logic                                          weight_clock_enable;
  logic                                          weight_clk;
  logic                                          bank_access;
  logic                                          read_clock_enable;
  logic                                          read_clk;
  logic                                          held_clock_enable;
  logic                                          held_clk;
  logic                                          word_clock_enable;
  logic                                          word_clk;
  logic                                          window_loaded;
  logic [2:0]                                    issue_history;
  logic                                          stage_c_clock_enable;
  logic                                          stage_c_clk;
  logic                                          stage_c_loaded;
  logic                                          tap_loaded;
  logic                                          cancel_clock_enable;
  logic                                          cancel_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    slice_id_q <= slice_id;
  end

  assign reset = !rst_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bc_valid_q <= 1'b0;
      rt_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      rt_valid_q <= rt_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_op_q <= bc_op;
    bc_slice_q <= bc_slice;
    bc_bank_q <= bc_bank;
    bc_addr_q <= bc_addr;
    bc_data_q <= bc_data;
    rt_kind_q <= rt_kind;
    rt_slice_q <= rt_slice;
    rt_index_q <= rt_index;
    rt_tap_q <= rt_data[TAP_W-1:0];
  end

  // Tap loads use 14 of the 17 return data bits, and the scan inputs are stitched in layout.
  // scan_en is not registered: it drives the test enables of the clock gates, and a scan flop
  // on it would shift with the chains that it controls.
  assign unused_rt_data = rt_data[TAP_SUM_W-1:TAP_W];
  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // COMMANDS
  assign bank_write = bc_valid_q && bc_op_q == BC_WRITE && bc_slice_q == slice_id_q;
  assign bc_tap_load = bc_valid_q && bc_op_q == BC_TAP_LOAD;
  assign pass_start = bc_valid_q && bc_op_q == BC_PASS_START;
  assign tap_read_start = bc_valid_q && bc_op_q == BC_TAP_READ;
  assign tap_read_selected = bc_data_q[0] || bc_slice_q == slice_id_q;
  assign credit = rt_valid_q && rt_kind_q == RT_CREDIT && rt_slice_q == slice_id_q;
  assign rt_tap_load = rt_valid_q && rt_kind_q == RT_TAP_LOAD;

  // CONTROL
  mrc_slice_control u_control (
    .clk         (clk),
    .reset       (reset),
    .pass_start  (pass_start),
    .start_final (bc_data_q[PS_FINAL]),
    .start_mask  (bc_data_q[PS_MASK_LSB +: READS]),
    .start_step  (bc_data_q[PS_STEP_LSB +: 4]),
    .credit      (credit),
    .primed      (primed),
    .busy        (busy),
    .pass_final  (pass_final),
    .pass_mask   (pass_mask),
    .pass_step   (pass_step),
    .f0_valid    (f0_valid),
    .f0_fetch    (f0_fetch),
    .f0_row      (f0_row),
    .f0_rotation (f0_rotation),
    .f2_valid    (f2_valid),
    .f2_phase    (f2_phase),
    .f2_fetch    (f2_fetch),
    .f2_rotation (f2_rotation),
    .f2_offset   (f2_offset),
    .f2_shift    (f2_shift),
    .f2_first    (f2_first),
    .f2_last     (f2_last),
    .c_lanes     (c_lanes),
    .g_valid     (g_valid),
    .u_valid     (u_valid),
    .res_valid   (res_valid),
    .res_mask    (res_mask)
  );

  assign res_busy = busy;

  // BANK PORTS
  mrc_slice_fetch u_fetch (
    .clk               (clk),
    .reset             (reset),
    .pass_start        (pass_start),
    .pass_mask         (pass_mask),
    .f0_valid          (f0_valid),
    .f0_fetch          (f0_fetch),
    .f0_row            (f0_row),
    .f0_rotation       (f0_rotation),
    .refill            (f2_valid && f2_shift),
    .bank_write        (bank_write),
    .write_bank        (bc_bank_q),
    .write_address     (bc_addr_q),
    .bank_enable       (bank_enable),
    .bank_write_enable (bank_write_enable),
    .bank_address      (bank_address),
    .primed            (primed),
    .land_valid        (land_valid),
    .land_track        (land_track),
    .land_push         (land_push)
  );

  // BANKS
  mrc_bank u_bank_0 (
    .clk         (clk),
    .enable      (bank_enable[0]),
    .test_enable (scan_en),
    .write       (bank_write_enable[0]),
    .address     (bank_address[0]),
    .write_data  (bc_data_q),
    .read_data   (bank_data[0])
  );

  mrc_bank u_bank_1 (
    .clk         (clk),
    .enable      (bank_enable[1]),
    .test_enable (scan_en),
    .write       (bank_write_enable[1]),
    .address     (bank_address[1]),
    .write_data  (bc_data_q),
    .read_data   (bank_data[1])
  );

  mrc_bank u_bank_2 (
    .clk         (clk),
    .enable      (bank_enable[2]),
    .test_enable (scan_en),
    .write       (bank_write_enable[2]),
    .address     (bank_address[2]),
    .write_data  (bc_data_q),
    .read_data   (bank_data[2])
  );

  mrc_bank u_bank_3 (
    .clk         (clk),
    .enable      (bank_enable[3]),
    .test_enable (scan_en),
    .write       (bank_write_enable[3]),
    .address     (bank_address[3]),
    .write_data  (bc_data_q),
    .read_data   (bank_data[3])
  );

  mrc_bank u_bank_4 (
    .clk         (clk),
    .enable      (bank_enable[4]),
    .test_enable (scan_en),
    .write       (bank_write_enable[4]),
    .address     (bank_address[4]),
    .write_data  (bc_data_q),
    .read_data   (bank_data[4])
  );

  mrc_bank u_bank_5 (
    .clk         (clk),
    .enable      (bank_enable[5]),
    .test_enable (scan_en),
    .write       (bank_write_enable[5]),
    .address     (bank_address[5]),
    .write_data  (bc_data_q),
    .read_data   (bank_data[5])
  );

  mrc_bank u_bank_6 (
    .clk         (clk),
    .enable      (bank_enable[6]),
    .test_enable (scan_en),
    .write       (bank_write_enable[6]),
    .address     (bank_address[6]),
    .write_data  (bc_data_q),
    .read_data   (bank_data[6])
  );

  mrc_bank u_bank_7 (
    .clk         (clk),
    .enable      (bank_enable[7]),
    .test_enable (scan_en),
    .write       (bank_write_enable[7]),
    .address     (bank_address[7]),
    .write_data  (bc_data_q),
    .read_data   (bank_data[7])
  );

  // Sample words hold ten samples in bits 59:0.
  for (genvar bank = 0; bank < SAMPLE_BANKS; bank++) begin : g_sample_data
    assign sample_data[bank] = bank_data[bank][59:0];
    assign unused_sample_top[bank] = bank_data[bank][63:60];
  end

  // F1 AND F2
  // A bank's outputs change only after an access, so the read registers load the cycle after
  // any access, and in reset so that they start equal to the outputs.
  always_ff @(posedge clk) begin
    bank_access <= |bank_enable;
  end

  assign read_clock_enable = reset || bank_access;

  mrc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  assign held_clock_enable = f2_valid && f2_fetch;

  mrc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  assign word_clock_enable = land_valid || (f2_valid && f2_shift);

  mrc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // The stage C registers load the cycle after any input of the window select can have changed,
  // because a final pass start clocks the weighting with the errors formed from them. The F2
  // fields settle three edges after a pass start or a group issue, the other inputs one edge
  // after their own enables.
  always_ff @(posedge clk) begin
    window_loaded <= read_clock_enable || held_clock_enable || word_clock_enable || pass_start;
    issue_history <= {issue_history[1:0], pass_start || f0_valid};
  end

  assign stage_c_clock_enable = reset || window_loaded || issue_history[2];

  mrc_clock_gate u_stage_c_gate (
    .clk         (clk),
    .enable      (stage_c_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_c_clk)
  );

  mrc_slice_window u_window (
    .read_clk        (read_clk),
    .held_clk        (held_clk),
    .word_clk        (word_clk),
    .stage_c_clk     (stage_c_clk),
    .pass_mask       (pass_mask),
    .pass_final      (pass_final),
    .first_slice     (slice_id_q == 3'd0),
    .last_slice      (slice_id_q == 3'(SLICES - 1)),
    .sample_data     (sample_data),
    .decision_data   (bank_data[DECISION_BANK]),
    .f2_valid        (f2_valid),
    .f2_phase        (f2_phase),
    .f2_rotation     (f2_rotation),
    .f2_offset       (f2_offset),
    .f2_shift        (f2_shift),
    .f2_first        (f2_first),
    .f2_last         (f2_last),
    .land_valid      (land_valid),
    .land_track      (land_track),
    .land_push       (land_push),
    .c_sample        (c_sample),
    .c_plus          (c_plus),
    .c_minus         (c_minus),
    .c_reference_row (c_reference_row),
    .c_plus_count    (c_plus_count)
  );

  // C
  // The errors and stage G registers follow the stage C registers and the taps, so they load
  // the cycle after either has loaded.
  always_ff @(posedge clk) begin
    stage_c_loaded <= stage_c_clock_enable;
    tap_loaded <= tap_clock_enable;
  end

  assign cancel_clock_enable = reset || stage_c_loaded || tap_loaded;

  mrc_clock_gate u_cancel_gate (
    .clk         (clk),
    .enable      (cancel_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (cancel_clk)
  );

  mrc_slice_cancel u_cancel (
    .clk             (cancel_clk),
    .taps            (tap),
    .c_sample        (c_sample),
    .c_plus          (c_plus),
    .c_minus         (c_minus),
    .c_reference_row (c_reference_row),
    .c_plus_count    (c_plus_count),
    .c_lanes         (c_lanes),
    .error           (error),
    .g_plus          (g_plus),
    .g_minus         (g_minus),
    .g_minus_count   (g_minus_count)
  );

  // G
  assign gradient_clock_enable = g_valid && !pass_final;

  mrc_clock_gate u_gradient_gate (
    .clk         (clk),
    .enable      (gradient_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gradient_clk)
  );

  mrc_slice_gradient u_gradient (
    .clk           (gradient_clk),
    .error         (error),
    .g_plus        (g_plus),
    .g_minus       (g_minus),
    .g_minus_count (g_minus_count),
    .gradient      (gradient)
  );

  // U
  // Loads from the two buses never meet: the return bus carries them only while the top runs
  // a pass, when it refuses tap loads from the controller.
  assign tap_load = bc_tap_load || rt_tap_load;
  assign tap_load_index = rt_tap_load ? rt_index_q : bc_addr_q[5:0];
  assign tap_load_value = rt_tap_load ? rt_tap_q : bc_data_q[TAP_W-1:0];

  // The tap clock also runs for every tap load and in reset, so that no load is lost.
  assign tap_clock_enable = reset || u_valid || tap_load;

  mrc_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  mrc_slice_taps u_taps (
    .clk        (tap_clk),
    .reset      (reset),
    .load       (tap_load),
    .load_index (tap_load_index),
    .load_value (tap_load_value),
    .update     (u_valid),
    .pass_mask  (pass_mask),
    .pass_step  (pass_step),
    .gradient   (gradient),
    .tap        (tap)
  );

  // W1 AND W2
  // The short sample z = sat_8(y >>> 6) is the top eight bits of the final pass error, whose
  // reference is zero.
  for (genvar read = 0; read < READS; read++) begin : g_short_sample
    for (genvar lane = 0; lane < POSITIONS; lane++) begin : g_lane
      assign short_sample[read][lane] = error[read][lane][ERROR_W-1:2];
      assign unused_error_fraction[read][lane] = error[read][lane][1:0];
    end
  end

  assign weight_clock_enable = (pass_start && bc_data_q[PS_FINAL]) || (busy && pass_final);

  mrc_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  mrc_slice_weighting u_weighting (
    .clk           (weight_clk),
    .load_weights  (pass_start),
    .start_weights (bc_data_q[PS_WEIGHT_LSB +: READS*WEIGHT_W]),
    .short_sample  (short_sample),
    .result        (result)
  );

  assign res_data = result;

  // TAP READ
  mrc_slice_tap_read u_tap_read (
    .clk       (clk),
    .reset     (reset),
    .start     (tap_read_start),
    .selected  (tap_read_selected),
    .tap       (tap),
    .tap_valid (tap_valid),
    .tap_data  (tap_data)
  );

  // ASSERTIONS
  // The checks start once the reset has been high for 16 cycles and stay off while it is high or unknown. From a
  // random start state the reset's synchronizer and hop stages hold up to 11 cycles of noise, which a shorter wait
  // takes for a reset, so the slice's inputs could still be random when the checks begin.
  int unsigned reset_cycles = 0;
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 1 : 0;
    if (reset && reset_cycles >= 15) checks_on <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(bank_write && busy))
    else $error("bank write during a pass");

  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(pass_start && busy))
    else $error("pass start while a pass runs");

  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !credit || (busy && pass_final && primed))
    else $error("credit outside a primed final pass");

  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(tap_read_start && (busy || tap_valid)))
    else $error("tap read during a pass or a tap read");

  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(bc_tap_load && rt_tap_load))
    else $error("tap loads from both buses in one cycle");

endmodule
