// Core-side capture control: FIFO drain, bank writes, capture-end events and read flags.
module mrc_capture_writer
  import mrc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // PARSER
  input  logic        arm,
  input  logic [1:0]  arm_read,
  input  logic        abort_request,
  output logic        abort_done,
  output logic        idle,
  output logic        armed,           // capture armed or active
  output logic [3:0]  valid_reads,

  // CHANNEL SIDE
  output logic        arm_toggle,
  output logic        abort_toggle,
  input  logic        fifo_running,
  input  logic        fifo_empty,
  input  logic [63:0] fifo_data,
  output logic        fifo_read,

  // BROADCAST WRITE, AHEAD OF EVERY OTHER SOURCE
  output logic        write_valid,
  output logic [2:0]  write_slice,
  output logic [2:0]  write_bank,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,

  // RESPONSE QUEUE
  output logic        response_valid,
  output logic [7:0]  response_kind,
  output logic [7:0]  response_code,
  output logic [11:0] response_words,
  output logic [1:0]  response_read,
  input  logic        response_accept
);

  localparam int DRAIN_CYCLES = 16;    // last write to slice 7's bank, with margin
  localparam int LAST_WORD_IN_SLICE = SLICE_WORDS - 1;

  typedef enum logic [2:0] {
    IDLE           = 3'd0,
    CAPTURING      = 3'd1,
    DISCARD        = 3'd2,
    DRAIN          = 3'd3,
    EVENT          = 3'd4,
    ABORT_RESPONSE = 3'd5
  } state_t;

  state_t      state;
  logic [1:0]  read_index;
  logic [7:0]  end_code;
  logic        abort_pending;
  logic [3:0]  drain_count;
  logic        word_valid;
  logic [63:0] word;
  logic        sample_word;
  logic        take_word;
  logic        last_word;
  logic [11:0] words_written;
  logic [8:0]  slice_word;
  logic [2:0]  slice_index;
  logic [2:0]  bank;
  logic [2:0]  column;           // slice word mod 7
  logic [5:0]  row;

  // FIFO DRAIN
  assign fifo_read = fifo_running && !fifo_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      word <= fifo_data;
    end
  end

  assign sample_word = word_valid && (word[63:60] == TAG_SAMPLES);
  assign take_word = (state == CAPTURING) && fifo_running && !abort_request && sample_word;
  assign last_word = (words_written == 12'(SECTOR_WORDS - 1));

  // CAPTURE STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (abort_request) begin
            state <= ABORT_RESPONSE;
          end else if (arm) begin
            state <= CAPTURING;
          end
        end
        CAPTURING: begin
          if (!fifo_running) begin
            state <= DRAIN;
          end else if (abort_request) begin
            state <= DISCARD;
          end else if (take_word && last_word) begin
            state <= DRAIN;
          end else if (word_valid && word[63:60] == TAG_EARLY_MARK) begin
            state <= DRAIN;
          end
        end
        DISCARD: begin
          if (!fifo_running) begin
            state <= DRAIN;
          end else if (word_valid && word[63:60] == TAG_ABORT_DONE) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == 4'd0) begin
            state <= EVENT;
          end
        end
        EVENT: begin
          if (response_accept && abort_pending) begin
            state <= ABORT_RESPONSE;
          end else if (response_accept) begin
            state <= IDLE;
          end
        end
        ABORT_RESPONSE: begin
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
    if (state == CAPTURING && !fifo_running) begin
      end_code <= CODE_CHANNEL_RESET;
    end else if (state == CAPTURING && take_word && last_word) begin
      end_code <= CODE_OK;
    end else if (state == CAPTURING && word_valid && word[63:60] == TAG_EARLY_MARK) begin
      end_code <= CODE_EARLY_MARK;
    end else if (state == DISCARD) begin
      end_code <= CODE_ABORTED;
    end
  end

  // An abort that meets a capture already ending is answered after its event
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      abort_pending <= 1'b0;
    end else if (abort_request && state != IDLE) begin
      abort_pending <= 1'b1;
    end else if (state == IDLE) begin
      abort_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state != DRAIN) begin
      drain_count <= 4'(DRAIN_CYCLES - 1);
    end else begin
      drain_count <= drain_count - 4'd1;
    end
  end

  assign abort_done = (state == ABORT_RESPONSE) && response_accept;
  assign idle = (state == IDLE);

  // TOGGLES TO THE CHANNEL SIDE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arm_toggle <= 1'b0;
      abort_toggle <= 1'b0;
    end else begin
      if (state == IDLE && arm && !abort_request) begin
        arm_toggle <= !arm_toggle;
      end
      if (state == CAPTURING && fifo_running && abort_request) begin
        abort_toggle <= !abort_toggle;
      end
    end
  end

  // FLAGS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      valid_reads <= 4'd0;
    end else if (state == IDLE && arm && !abort_request) begin
      armed <= 1'b1;
      valid_reads[arm_read] <= 1'b0;
    end else if (state == DRAIN && drain_count == 4'd0) begin
      armed <= 1'b0;
      if (end_code == CODE_OK) begin
        valid_reads[read_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && arm) begin
      read_index <= arm_read;
    end
  end

  // SECTOR WORD TO SLICE, BANK AND ADDRESS
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      words_written <= 12'd0;
      slice_word <= 9'd0;
      slice_index <= 3'd0;
      bank <= {1'b0, arm_read};
      column <= 3'd0;
      row <= 6'd0;
    end else if (take_word) begin
      words_written <= words_written + 12'd1;
      if (slice_word == 9'(LAST_WORD_IN_SLICE)) begin
        slice_word <= 9'd0;
        slice_index <= slice_index + 3'd1;
        bank <= {1'b0, read_index};
        column <= 3'd0;
        row <= 6'd0;
      end else begin
        slice_word <= slice_word + 9'd1;
        if (bank == 3'(SAMPLE_BANKS - 1)) begin
          bank <= 3'd0;
        end else begin
          bank <= bank + 3'd1;
        end
        if (column == 3'(SAMPLE_BANKS - 1)) begin
          column <= 3'd0;
          row <= row + 6'd1;
        end else begin
          column <= column + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take_word;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      write_slice <= slice_index;
      write_bank <= bank;
      write_addr <= {read_index, row};
      write_data <= word;
    end
  end

  // EVENTS AND THE ABORT RESPONSE
  assign response_valid = (state == EVENT) || (state == ABORT_RESPONSE);
  assign response_kind = (state == EVENT) ? KIND_CAPTURE_END : (KIND_RESPONSE | OP_ABORT);
  assign response_code = (state == EVENT) ? end_code : CODE_OK;
  assign response_words = (state == EVENT) ? words_written : 12'd0;
  assign response_read = (state == EVENT) ? read_index : 2'd0;

endmodule
