// Decision loader: controller words realigned by two bits into the slices' track regions.
module mrc_decision_loader
  import mrc_pkg::*;
(
  input  logic        clk,
  input  logic        start,
  input  logic [1:0]  track,

  // CONTROLLER WORDS
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_done,

  // BROADCAST WRITE
  output logic        write_valid,
  output logic [2:0]  write_slice,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  input  logic        write_grant
);

  localparam int LAST_REGION_WORD = TRACK_WORDS_PER_SLICE - 1;
  localparam int HALO_WORD = TRACK_WORDS_PER_SLICE;

  typedef enum logic [1:0] {
    MAIN = 2'd0,
    HALO = 2'd1,
    TAIL = 2'd2
  } phase_t;

  phase_t     phase;
  logic [7:0] base;
  logic [2:0] slice_index;
  logic [6:0] region_word;
  logic [1:0] carry;            // top two bits of the previous word
  logic       halo_needed;
  logic       track_end;

  assign halo_needed = (region_word == 7'd0) && (slice_index != 3'd0);
  assign track_end = (slice_index == 3'(SLICES - 1)) && (region_word == 7'(LAST_REGION_WORD));

  // WRITES OF ONE WORD
  assign write_valid = word_valid;

  always_comb begin
    case (phase)
      HALO: begin
        write_slice = slice_index - 3'd1;
        write_addr = base + 8'(HALO_WORD);
        write_data = {word_data[61:0], carry};
      end
      TAIL: begin
        write_slice = slice_index;
        write_addr = base + 8'(HALO_WORD);
        write_data = {62'd0, word_data[63:62]};
      end
      default: begin
        write_slice = slice_index;
        write_addr = base + {1'b0, region_word};
        write_data = {word_data[61:0], carry};
      end
    endcase
  end

  always_comb begin
    word_done = 1'b0;
    if (word_valid && write_grant) begin
      if (phase != MAIN) begin
        word_done = 1'b1;
      end else if (!halo_needed && !track_end) begin
        word_done = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= MAIN;
    end else if (word_done) begin
      phase <= MAIN;
    end else if (word_valid && write_grant && halo_needed) begin
      phase <= HALO;
    end else if (word_valid && write_grant && track_end) begin
      phase <= TAIL;
    end
  end

  // POSITION IN THE TRACK
  always_ff @(posedge clk) begin
    if (start) begin
      base <= (track == 2'd1) ? 8'(REGION_LEFT) : ((track == 2'd2) ? 8'(REGION_RIGHT) : 8'(REGION_OWN));
      slice_index <= 3'd0;
      region_word <= 7'd0;
      carry <= 2'd0;
    end else if (word_done) begin
      carry <= word_data[63:62];
      if (region_word == 7'(LAST_REGION_WORD)) begin
        region_word <= 7'd0;
        slice_index <= slice_index + 3'd1;
      end else begin
        region_word <= region_word + 7'd1;
      end
    end
  end

endmodule
