// Response and event queue of four words on m_axis, with the tap words of READ_TAPS.
module mrc_response_queue
  import mrc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  // FLAGS
  input  logic             armed,
  input  logic [2:0]       loaded,
  input  logic [READS-1:0] valid_reads,
  input  logic             running,
  input  logic [7:0]       revision,

  // CAPTURE CONTROL, FIRST PRIORITY
  input  logic             capture_valid,
  input  logic [7:0]       capture_kind,
  input  logic [7:0]       capture_code,
  input  logic [11:0]      capture_words,
  input  logic [1:0]       capture_read,
  output logic             capture_accept,

  // PASS CONTROL
  input  logic             pass_valid,
  input  logic [7:0]       pass_kind,
  input  logic [7:0]       pass_code,
  input  logic             pass_taps,
  output logic             pass_accept,

  // PARSER
  input  logic             parser_valid,
  input  logic [7:0]       parser_kind,
  input  logic [7:0]       parser_code,
  output logic             parser_accept,

  // TAP BUFFER
  input  logic             tap_claim,
  input  logic             tap_in_valid,
  input  logic [TAP_W-1:0] tap_in,
  output logic             tap_buffer_free,

  // M_AXIS
  output logic [63:0]      out_data,
  output logic             out_valid,
  output logic             out_last,
  input  logic             out_ready
);

  localparam int ENTRIES = 3;          // and the output register, four in all
  localparam int TAP_WORDS = TAPS / 4;

  logic [63:0]      entry [ENTRIES];
  logic             entry_taps [ENTRIES];
  logic [ENTRIES-1:0] fill;             // entries in use, as a thermometer code
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic             room;
  logic             enqueue;
  logic             dequeue;
  logic             dequeue_ready;
  logic [ENTRIES-1:0] fill_kept;
  logic [ENTRIES-1:0] fill_drained;
  logic [63:0]      word_in;
  logic             taps_in;

  logic [TAP_W-1:0] tap [TAPS];
  logic             claimed;
  logic             streaming;
  logic [3:0]       tap_word;
  logic             tap_word_sent;
  logic [63:0]      tap_data;
  logic             next_valid;
  logic [63:0]      next_data;
  logic             next_last;
  logic             out_free;

  // ARBITRATION
  assign room = !fill[ENTRIES-1];
  assign capture_accept = room && capture_valid;
  assign pass_accept = room && pass_valid && !capture_valid;
  assign parser_accept = room && parser_valid && !capture_valid && !pass_valid;
  assign enqueue = capture_accept || pass_accept || parser_accept;

  always_comb begin
    word_in = '0;
    word_in[47] = armed;
    word_in[46:44] = loaded;
    word_in[43:40] = valid_reads;
    word_in[32] = running;
    taps_in = 1'b0;
    if (capture_valid) begin
      word_in[63:56] = capture_kind;
      word_in[55:48] = capture_code;
      word_in[27:16] = capture_words;
      word_in[1:0] = capture_read;
    end else if (pass_valid) begin
      word_in[63:56] = pass_kind;
      word_in[55:48] = pass_code;
      taps_in = pass_taps;
    end else begin
      word_in[63:56] = parser_kind;
      word_in[55:48] = parser_code;
      // Only code bits 2:0 are compared, as in the metal fix. The parser's codes fit in them, and its
      // upper code flops are zero from the first header on.
      if (parser_kind == (KIND_RESPONSE | OP_STATUS) && parser_code[2:0] == CODE_OK[2:0]) begin
        word_in[15:8] = revision;
      end
    end
  end

  // QUEUE BEHIND THE OUTPUT REGISTER
  // The fill is a thermometer code shifted by enqueue, and m_axis_tready only selects between its two
  // next values, so no adder sits behind the port and the top's timing model keeps the port's arc.
  assign dequeue_ready = !streaming && fill[0];
  assign dequeue = dequeue_ready && out_free;
  assign fill_kept = enqueue ? {fill[ENTRIES-2:0], 1'b1} : fill;
  assign fill_drained = enqueue ? fill : {1'b0, fill[ENTRIES-1:1]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill <= '0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      fill <= dequeue ? fill_drained : fill_kept;
      if (enqueue) begin
        write_pointer <= (write_pointer == 2'(ENTRIES - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (dequeue) begin
        read_pointer <= (read_pointer == 2'(ENTRIES - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      entry[write_pointer] <= word_in;
      entry_taps[write_pointer] <= taps_in;
    end
  end

  // TAP WORDS AFTER A READ_TAPS RESPONSE
  assign tap_word_sent = streaming && out_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      streaming <= 1'b0;
    end else if (dequeue && entry_taps[read_pointer]) begin
      streaming <= 1'b1;
    end else if (tap_word_sent && tap_word == 4'(TAP_WORDS - 1)) begin
      streaming <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!streaming) begin
      tap_word <= 4'd0;
    end else if (tap_word_sent) begin
      tap_word <= tap_word + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claimed <= 1'b0;
    end else if (tap_claim) begin
      claimed <= 1'b1;
    end else if (tap_word_sent && tap_word == 4'(TAP_WORDS - 1)) begin
      claimed <= 1'b0;
    end
  end

  assign tap_buffer_free = !claimed;

  // Taps arrive in index order, so the buffer only shifts in
  always_ff @(posedge clk) begin
    if (tap_in_valid) begin
      for (int i = 0; i < TAPS - 1; i++) begin
        tap[i] <= tap[i+1];
      end
      tap[TAPS-1] <= tap_in;
    end
  end

  always_comb begin
    tap_data = '0;
    for (int word = 0; word < TAP_WORDS; word++) begin
      if (tap_word == 4'(word)) begin
        for (int field = 0; field < 4; field++) begin
          tap_data[field*16 +: 16] = {{(16 - TAP_W){tap[4*word+field][TAP_W-1]}}, tap[4*word+field]};
        end
      end
    end
  end

  // OUTPUT REGISTER: the port's late ready only steers its load
  assign next_valid = streaming || fill[0];
  assign next_data = streaming ? tap_data : entry[read_pointer];
  assign next_last = streaming ? (tap_word == 4'(TAP_WORDS - 1)) : !entry_taps[read_pointer];
  assign out_free = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_data <= '0;
      out_last <= 1'b0;
    end else if (out_free && next_valid) begin
      out_data <= next_data;
      out_last <= next_last;
    end
  end

endmodule
