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

  localparam int ENTRIES = 4;
  localparam int TAP_WORDS = TAPS / 4;

  logic [63:0]      entry [ENTRIES];
  logic             entry_taps [ENTRIES];
  logic [2:0]       count;
  logic             room;
  logic             enqueue;
  logic             dequeue;
  logic [63:0]      word_in;
  logic             taps_in;
  logic [1:0]       write_index;

  logic [TAP_W-1:0] tap [TAPS];
  logic             claimed;
  logic             streaming;
  logic [3:0]       tap_word;
  logic             tap_word_sent;
  logic [63:0]      tap_data;

  // ARBITRATION
  assign room = (count != 3'(ENTRIES));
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
    end
  end

  // QUEUE, HEAD IN ENTRY 0
  assign dequeue = !streaming && (count != 3'd0) && out_ready;
  assign write_index = dequeue ? 2'(count - 3'd1) : count[1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 3'd0;
    end else begin
      count <= count + {2'd0, enqueue} - {2'd0, dequeue};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (enqueue && 2'(i) == write_index) begin
        entry[i] <= word_in;
        entry_taps[i] <= taps_in;
      end else if (dequeue && i < ENTRIES - 1) begin
        entry[i] <= entry[i+1];
        entry_taps[i] <= entry_taps[i+1];
      end
    end
  end

  // TAP WORDS AFTER A READ_TAPS RESPONSE
  assign tap_word_sent = streaming && out_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      streaming <= 1'b0;
    end else if (dequeue && entry_taps[0]) begin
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

  // Taps arrive in index order and leave four at a time, so the buffer only shifts
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAPS; i++) begin
      if (tap_in_valid) begin
        tap[i] <= (i == TAPS - 1) ? tap_in : tap[(i + 1) % TAPS];
      end else if (tap_word_sent) begin
        tap[i] <= (i < TAPS - 4) ? tap[(i + 4) % TAPS] : '0;
      end
    end
  end

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      tap_data[field*16 +: 16] = {{(16 - TAP_W){tap[field][TAP_W-1]}}, tap[field]};
    end
  end

  // M_AXIS
  assign out_valid = streaming || (count != 3'd0);
  assign out_data = streaming ? tap_data : entry[0];
  assign out_last = streaming ? (tap_word == 4'(TAP_WORDS - 1)) : !entry_taps[0];

endmodule
