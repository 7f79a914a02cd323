// Pass control: pass start, pass end, tap read with sum injection and the pass responses.
module mrc_pass_control
  import mrc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  // PARSER
  input  logic                      start_adapt,
  input  logic                      start_combine,
  input  logic                      start_read_taps,
  input  logic [READS-1:0]          mask,
  input  logic [3:0]                step,
  input  logic [2:0]                read_slice,
  input  logic [READS*8-1:0]        offsets,
  output logic                      running,         // ADAPT or COMBINE from acceptance to response
  output logic                      idle,
  output logic                      read_taps_done,

  // BROADCAST
  output logic                      bus_valid,
  output logic [2:0]                bus_op,
  output logic [2:0]                bus_slice,
  output logic [63:0]               bus_data,
  input  logic                      bus_grant,

  // TAP-SUM BEATS INTO CHANNEL 0
  output logic                      inject_valid,
  output logic [5:0]                inject_index,

  // RETURN BUS AT THE WEST END
  input  logic                      rt_valid,
  input  logic [1:0]                rt_kind,
  input  logic [5:0]                rt_index,
  input  logic [TAP_W-1:0]          rt_data,

  // READ_TAPS VALUES
  output logic                      tap_value_valid,
  output logic [TAP_W-1:0]          tap_value,

  // RESPONSES AND EVENTS
  output logic                      response_valid,
  output logic [7:0]                response_kind,
  output logic [7:0]                response_code,
  output logic                      response_taps,
  input  logic                      response_accept
);

  typedef enum logic [2:0] {
    IDLE       = 3'd0,
    WEIGHTS    = 3'd1,
    PASS_START = 3'd2,
    WAIT_DONE  = 3'd3,
    PASS_END   = 3'd4,
    TAP_READ   = 3'd5,
    COLLECT    = 3'd6,
    RESPOND    = 3'd7
  } state_t;

  typedef enum logic [1:0] {
    ADAPT     = 2'd0,
    COMBINE   = 2'd1,
    READ_TAPS = 2'd2
  } mode_t;

  state_t                   state;
  mode_t                    mode;
  logic [READS-1:0]         pass_mask;
  logic [3:0]               pass_step;
  logic [2:0]               tap_slice;
  logic                     weights_done;
  logic [READS*WEIGHT_W-1:0] weights;
  logic [5:0]               collected;
  logic                     tap_return;
  logic                     inject_active;
  logic [3:0]               inject_wait;

  // OFFSET WEIGHTS
  mrc_weights u_weights (
    .clk     (clk),
    .reset_n (reset_n),
    .start   (state == WEIGHTS && !weights_done),
    .mask    (pass_mask),
    .offsets (offsets),
    .weights (weights),
    .done    (weights_done)
  );

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_adapt) begin
            state <= PASS_START;
          end else if (start_combine) begin
            state <= WEIGHTS;
          end else if (start_read_taps) begin
            state <= TAP_READ;
          end
        end
        WEIGHTS: begin
          if (weights_done) begin
            state <= PASS_START;
          end
        end
        PASS_START: begin
          if (bus_grant) begin
            state <= WAIT_DONE;
          end
        end
        WAIT_DONE: begin
          if (rt_valid && rt_kind == RT_DONE && mode == ADAPT) begin
            state <= PASS_END;
          end else if (rt_valid && rt_kind == RT_DONE) begin
            state <= RESPOND;
          end
        end
        PASS_END: begin
          if (response_accept) begin
            state <= TAP_READ;
          end
        end
        TAP_READ: begin
          if (bus_grant) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (tap_return && collected == 6'(TAPS - 1)) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (response_accept) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (start_combine) begin
        mode <= COMBINE;
      end else if (start_read_taps) begin
        mode <= READ_TAPS;
      end else begin
        mode <= ADAPT;
      end
      pass_mask <= mask;
      pass_step <= step;
      tap_slice <= read_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else if (state == IDLE && (start_adapt || start_combine)) begin
      running <= 1'b1;
    end else if (state == WAIT_DONE && rt_valid && rt_kind == RT_DONE && mode == COMBINE) begin
      running <= 1'b0;
    end else if (state == COLLECT && tap_return && collected == 6'(TAPS - 1)) begin
      running <= 1'b0;
    end
  end

  assign read_taps_done = (state == RESPOND) && response_accept && (mode == READ_TAPS);
  assign idle = (state == IDLE);

  // BROADCAST OPS
  assign bus_valid = (state == PASS_START) || (state == TAP_READ);

  always_comb begin
    bus_op = BC_TAP_READ;
    bus_slice = tap_slice;
    bus_data = '0;
    if (state == PASS_START) begin
      bus_op = BC_PASS_START;
      bus_data[PS_FINAL] = (mode == COMBINE);
      bus_data[PS_MASK_LSB +: READS] = pass_mask;
      if (mode == COMBINE) begin
        bus_data[PS_WEIGHT_LSB +: READS*WEIGHT_W] = weights;
      end else begin
        bus_data[PS_STEP_LSB +: 4] = pass_step;
      end
    end else begin
      bus_data[0] = (mode == ADAPT);
    end
  end

  // TAP-SUM INJECTION: beat i enters channel 0 TAP_READ_LATENCY + 1 + i cycles after the op
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_active <= 1'b0;
    end else if (state == TAP_READ && bus_grant) begin
      inject_active <= 1'b1;
    end else if (inject_valid && inject_index == 6'(TAPS - 1)) begin
      inject_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == TAP_READ) begin
      inject_wait <= 4'(TAP_READ_LATENCY);
      inject_index <= 6'd0;
    end else if (inject_active && inject_wait != 4'd0) begin
      inject_wait <= inject_wait - 4'd1;
    end else if (inject_valid) begin
      inject_index <= inject_index + 6'd1;
    end
  end

  assign inject_valid = inject_active && (inject_wait == 4'd0);

  // RETURNED TAPS
  assign tap_return = (state == COLLECT) && rt_valid
                   && (rt_kind == ((mode == ADAPT) ? RT_TAP_LOAD : RT_TAP_VALUE));

  always_ff @(posedge clk) begin
    if (state != COLLECT) begin
      collected <= 6'd0;
    end else if (tap_return) begin
      collected <= collected + 6'd1;
    end
  end

  assign tap_value_valid = tap_return && (mode == READ_TAPS);
  assign tap_value = rt_data;

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n && tap_return) begin
      assert (rt_index == collected)
        else $error("tap returned out of order");
    end
  end

  // RESPONSES AND EVENTS
  assign response_valid = (state == PASS_END) || (state == RESPOND);
  assign response_taps = (state == RESPOND) && (mode == READ_TAPS);
  assign response_code = CODE_OK;

  always_comb begin
    if (state == PASS_END) begin
      response_kind = KIND_PASS_END;
    end else if (mode == ADAPT) begin
      response_kind = KIND_RESPONSE | OP_ADAPT;
    end else if (mode == COMBINE) begin
      response_kind = KIND_RESPONSE | OP_COMBINE;
    end else begin
      response_kind = KIND_RESPONSE | OP_READ_TAPS;
    end
  end

endmodule
