// Command parser: one packet at a time from the input buffer.
module mrc_parser
  import mrc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // INPUT BUFFER
  input  logic                   head_valid,
  input  logic [63:0]            head_data,
  input  logic                   head_last,
  output logic                   head_pop,

  // STATE OF THE OTHER UNITS
  input  logic                   pass_running,
  input  logic                   pass_idle,
  input  logic                   capture_armed,
  input  logic                   capture_idle,
  input  logic                   fifo_running,
  input  logic                   channel_held,    // the capture FIFO waits for a channel side in reset
  input  logic [READS-1:0]       valid_reads,
  input  logic                   tap_buffer_free,
  output logic [2:0]             loaded,
  output logic [READS*8-1:0]     offsets,

  // CAPTURE
  output logic                   arm,
  output logic [1:0]             arm_read,
  output logic                   abort_request,
  input  logic                   abort_done,

  // PASSES AND TAP READS
  output logic                   start_adapt,
  output logic                   start_combine,
  output logic                   start_read_taps,
  output logic [READS-1:0]       pass_mask,
  output logic [3:0]             pass_step,
  output logic [2:0]             read_slice,
  input  logic                   read_taps_done,

  // DECISION LOADER
  output logic                   loader_start,
  output logic [1:0]             loader_track,
  output logic                   loader_word_valid,
  input  logic                   loader_word_done,

  // TAP LOADS
  output logic                   tap_valid,
  output logic [5:0]             tap_index,
  output logic [TAP_W-1:0]       tap_value,
  input  logic                   tap_grant,

  // RESPONSE
  output logic                   response_valid,
  output logic [7:0]             response_kind,
  output logic [7:0]             response_code,
  input  logic                   response_accept
);

  localparam int TAP_WORDS = TAPS / 4;
  localparam int DRAIN_CYCLES = 16;     // last write to slice 7, with margin
  localparam int HELD_CYCLES = 31;      // a channel reset's release seen by the FIFO handshake, with margin

  typedef enum logic [3:0] {
    HEADER         = 4'd0,
    DROP           = 4'd1,
    TAPS_WORDS     = 4'd2,
    DECISION_WORDS = 4'd3,
    DRAIN          = 4'd4,
    CAPTURE_WAIT   = 4'd5,
    ABORT_WAIT     = 4'd6,
    READ_TAPS_WAIT = 4'd7,
    RESPOND        = 4'd8
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [7:0] opcode;
  logic [7:0] code;
  logic [7:0] code_next;
  logic [9:0] word_count;
  logic [1:0] field;
  logic [1:0] track;
  logic [3:0] drain_count;

  logic [7:0] header_opcode;
  logic       known;
  logic       multi_word;
  logic       not_ready;
  logic       last_payload;
  logic [7:0] refusal;
  logic       header_wait;
  logic       unmark;
  logic       capture_pending;
  logic       held_over;
  logic [4:0] held_count;

  assign header_opcode = head_data[63:56];
  assign known = (header_opcode >= OP_SET_OFFSETS) && (header_opcode <= OP_STATUS);
  assign multi_word = (header_opcode == OP_LOAD_TAPS) || (header_opcode == OP_LOAD_DECISIONS);
  assign not_ready = capture_armed
                  || (head_data[3:0] == 4'd0)
                  || ((head_data[3:0] & ~valid_reads) != 4'd0)
                  || (loaded != 3'b111);

  // REFUSALS
  // A refused command gets its code whatever its length, so refusals are decided ahead of the length checks.
  always_comb begin
    refusal = CODE_OK;
    header_wait = 1'b0;
    case (header_opcode)
      OP_CAPTURE: begin
        if (pass_running || capture_armed) begin
          refusal = CODE_BUSY;
        end else if (channel_held && held_over) begin
          refusal = CODE_NOT_READY;
        end else if (channel_held) begin
          header_wait = 1'b1;
        end
      end
      OP_ADAPT, OP_COMBINE: begin
        if (pass_running) begin
          refusal = CODE_BUSY;
        end else if (!pass_idle) begin
          header_wait = 1'b1;
        end else if (not_ready) begin
          refusal = CODE_NOT_READY;
        end
      end
      OP_READ_TAPS, OP_LOAD_TAPS: begin
        if (pass_running) begin
          refusal = CODE_BUSY;
        end
      end
      OP_LOAD_DECISIONS: begin
        if (pass_running) begin
          refusal = CODE_BUSY;
        end else if (head_data[1:0] == 2'd3) begin
          refusal = CODE_BAD_ARGUMENT;
        end
      end
      default: begin
      end
    endcase
  end

  // HEADER DECODE AND PAYLOAD
  always_comb begin
    state_next = state;
    code_next = code;
    head_pop = 1'b0;
    arm = 1'b0;
    abort_request = 1'b0;
    start_adapt = 1'b0;
    start_combine = 1'b0;
    start_read_taps = 1'b0;
    loader_start = 1'b0;
    unmark = 1'b0;
    loader_word_valid = 1'b0;
    tap_valid = 1'b0;
    last_payload = 1'b0;

    case (state)
      HEADER: begin
        if (head_valid) begin
          head_pop = 1'b1;
          code_next = CODE_OK;
          state_next = RESPOND;
          if (!known) begin
            code_next = CODE_BAD_OPCODE;
            state_next = head_last ? RESPOND : DROP;
          end else if (header_wait) begin
            head_pop = 1'b0;
            state_next = HEADER;
          end else if (refusal != CODE_OK) begin
            code_next = refusal;
            state_next = head_last ? RESPOND : DROP;
          end else if (!multi_word && !head_last) begin
            code_next = CODE_LENGTH;
            state_next = DROP;
          end else if (multi_word && head_last) begin
            code_next = CODE_LENGTH;
            unmark = (header_opcode == OP_LOAD_DECISIONS);
          end else begin
            case (header_opcode)
              OP_CAPTURE: begin
                state_next = CAPTURE_WAIT;
              end
              OP_ABORT: begin
                if (capture_armed) begin
                  abort_request = 1'b1;
                  state_next = ABORT_WAIT;
                end
              end
              OP_ADAPT, OP_COMBINE: begin
                start_adapt = (header_opcode == OP_ADAPT);
                start_combine = (header_opcode == OP_COMBINE);
                state_next = HEADER;
              end
              OP_READ_TAPS: begin
                if (tap_buffer_free && pass_idle) begin
                  start_read_taps = 1'b1;
                  state_next = READ_TAPS_WAIT;
                end else begin
                  head_pop = 1'b0;
                  state_next = HEADER;
                end
              end
              OP_LOAD_TAPS: begin
                state_next = TAPS_WORDS;
              end
              OP_LOAD_DECISIONS: begin
                loader_start = 1'b1;
                state_next = DECISION_WORDS;
              end
              default: begin
              end
            endcase
          end
        end
      end

      DROP: begin
        if (head_valid) begin
          head_pop = 1'b1;
          if (head_last) begin
            state_next = RESPOND;
          end
        end
      end

      // A word that shows a length error is not written
      TAPS_WORDS: begin
        last_payload = (word_count == 10'(TAP_WORDS - 1));
        if (head_valid) begin
          if (head_last && !last_payload) begin
            head_pop = 1'b1;
            code_next = CODE_LENGTH;
            state_next = RESPOND;
          end else if (!head_last && last_payload) begin
            head_pop = 1'b1;
            code_next = CODE_LENGTH;
            state_next = DROP;
          end else begin
            tap_valid = 1'b1;
            if (tap_grant && field == 2'd3) begin
              head_pop = 1'b1;
              if (last_payload) begin
                state_next = DRAIN;
              end
            end
          end
        end
      end

      DECISION_WORDS: begin
        last_payload = (word_count == 10'(TRACK_WORDS - 1));
        if (head_valid) begin
          if (head_last && !last_payload) begin
            head_pop = 1'b1;
            code_next = CODE_LENGTH;
            state_next = RESPOND;
          end else if (!head_last && last_payload) begin
            head_pop = 1'b1;
            code_next = CODE_LENGTH;
            state_next = DROP;
          end else begin
            loader_word_valid = 1'b1;
            if (loader_word_done) begin
              head_pop = 1'b1;
              if (last_payload) begin
                state_next = DRAIN;
              end
            end
          end
        end
      end

      // The response waits until the last write is in slice 7
      DRAIN: begin
        if (drain_count == 4'd0) begin
          state_next = RESPOND;
        end
      end

      // A refused capture never reaches the channel side
      CAPTURE_WAIT: begin
        if (channel_held && held_over) begin
          code_next = CODE_NOT_READY;
          state_next = RESPOND;
        end else if (capture_idle && fifo_running) begin
          arm = 1'b1;
          state_next = RESPOND;
        end
      end

      ABORT_WAIT: begin
        if (abort_done) begin
          state_next = HEADER;
        end
      end

      READ_TAPS_WAIT: begin
        if (read_taps_done) begin
          state_next = HEADER;
        end
      end

      RESPOND: begin
        if (response_accept) begin
          state_next = HEADER;
        end
      end

      default: begin
        state_next = HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= HEADER;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    code <= code_next;
    if (state == HEADER && head_valid) begin
      opcode <= header_opcode;
    end
  end

  // COMMAND FIELDS
  always_ff @(posedge clk) begin
    if (state == HEADER && head_valid) begin
      arm_read <= head_data[1:0];
      track <= head_data[1:0];
    end
  end

  // Pass and tap-read fields go out with their start pulse
  assign pass_mask = head_data[3:0];
  assign pass_step = head_data[11:8];
  assign read_slice = head_data[2:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offsets <= '0;
    end else if (state == HEADER && head_valid && known && head_last && header_opcode == OP_SET_OFFSETS) begin
      offsets <= head_data[READS*8-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state != DRAIN) begin
      drain_count <= 4'(DRAIN_CYCLES - 1);
    end else begin
      drain_count <= drain_count - 4'd1;
    end
  end

  // CHANNEL RESET HELD
  // A CAPTURE waits a while for a channel reset to end, so one sent just after ch_rst_n rises is
  // armed, and is refused only if the reset is still held.
  assign capture_pending = (state == CAPTURE_WAIT) || (state == HEADER && head_valid && header_opcode == OP_CAPTURE);
  assign held_over = (held_count == 5'(HELD_CYCLES));

  always_ff @(posedge clk) begin
    if (!reset_n || !channel_held || !capture_pending) begin
      held_count <= 5'd0;
    end else if (!held_over) begin
      held_count <= held_count + 5'd1;
    end
  end

  // PAYLOAD POSITION
  always_ff @(posedge clk) begin
    if (state == HEADER) begin
      word_count <= 10'd0;
      field <= 2'd0;
    end else if (state == TAPS_WORDS && tap_valid && tap_grant) begin
      field <= field + 2'd1;
      if (field == 2'd3) begin
        word_count <= word_count + 10'd1;
      end
    end else if (state == DECISION_WORDS && loader_word_done) begin
      word_count <= word_count + 10'd1;
    end
  end

  assign tap_index = {word_count[3:0], field};
  assign tap_value = head_data[{field, 4'd0} +: TAP_W];

  // LOADED TRACKS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loaded <= 3'd0;
    end else if (loader_start || unmark) begin
      loaded[head_data[1:0]] <= 1'b0;
    end else if (state == DRAIN && drain_count == 4'd0 && opcode == OP_LOAD_DECISIONS) begin
      loaded[track] <= 1'b1;
    end
  end

  assign loader_track = head_data[1:0];

  // RESPONSE
  // Only the low six opcode bits go into the kind, so an unknown opcode never reads as an event kind.
  assign response_valid = (state == RESPOND);
  assign response_kind = KIND_RESPONSE | {2'b00, opcode[5:0]};
  assign response_code = code;

endmodule
