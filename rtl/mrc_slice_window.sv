// Bank read registers and the F2 window select that loads the stage C inputs.
module mrc_slice_window
  import mrc_pkg::*;
#(
  localparam int PHASES = (POSITIONS % 5 == 0 ? 1 : 5) * (POSITIONS % 2 == 0 ? 1 : 2),
  localparam int PHASE_W = $clog2(PHASES),
  localparam int WINDOW = POSITIONS + 4,           // neighbour decisions gP-2 .. gP+P+1
  localparam int OWN = POSITIONS + 2               // own decisions gP-1 .. gP+P
) (
  input  logic                                               read_clk,
  input  logic                                               held_clk,
  input  logic                                               word_clk,
  input  logic                                               stage_c_clk,

  // pass
  input  logic [READS-1:0]                                   pass_mask,
  input  logic                                               pass_final,
  input  logic                                               first_slice,
  input  logic                                               last_slice,

  // bank outputs
  input  logic [SAMPLE_BANKS-1:0][59:0]                      sample_data,
  input  logic [63:0]                                        decision_data,

  // group at F2
  input  logic                                               f2_valid,
  input  logic [PHASE_W-1:0]                                 f2_phase,
  input  logic [2:0]                                         f2_rotation,
  input  logic [5:0]                                         f2_offset,
  input  logic                                               f2_shift,
  input  logic                                               f2_first,
  input  logic                                               f2_last,

  // decision word landing
  input  logic                                               land_valid,
  input  logic [1:0]                                         land_track,
  input  logic                                               land_push,

  // stage C inputs
  output logic [READS-1:0][POSITIONS-1:0][SAMPLE_W-1:0]      c_sample,
  output logic [READS-1:0][1:0][WINDOW-1:0]                  c_plus,
  output logic [READS-1:0][1:0][WINDOW-1:0]                  c_minus,
  output logic [POSITIONS-1:0][10:0]                         c_reference_row,
  output logic [POSITIONS-1:0][3:0]                          c_plus_count
);

  logic [SAMPLE_BANKS-1:0][59:0]                  read_sample;
  logic [63:0]                                    read_decision;
  logic [READS-1:0][59:0]                         fresh;
  logic [READS-1:0][59:0]                         held;
  logic [READS-1:0][119:0]                        sample_window;
  logic [READS-1:0][POSITIONS-1:0][SAMPLE_W-1:0]  sample;
  logic [2:0][63:0]                               current_word;
  logic [2:0][63:0]                               next_word;
  logic [127:0]                                   own_span;
  logic [127:0]                                   left_span;
  logic [127:0]                                   right_span;
  logic [OWN-1:0]                                 own_bits;
  logic [1:0][WINDOW-1:0]                         neighbour_bits;
  logic [OWN-1:0]                                 own_enable;
  logic [WINDOW-1:0]                              neighbour_enable;
  logic [OWN-1:0]                                 own_plus;
  logic [OWN-1:0]                                 own_minus;
  logic [1:0][WINDOW-1:0]                         plus;
  logic [1:0][WINDOW-1:0]                         minus;
  logic [POSITIONS-1:0][10:0]                     reference_row;
  logic [POSITIONS-1:0][3:0]                      plus_count;

  // READ REGISTERS
  always_ff @(posedge read_clk) begin
    read_sample <= sample_data;
    read_decision <= decision_data;
  end

  // SAMPLE WORDS
  // The word fetched for this group comes from bank (w + r) mod 7. A read outside the mask
  // is taken as zero samples.
  always_comb begin
    for (int read = 0; read < READS; read++) begin
      fresh[read] = '0;
      for (int bank = 0; bank < SAMPLE_BANKS; bank++) begin
        if (pass_mask[read] && f2_rotation == 3'((bank - read + SAMPLE_BANKS) % SAMPLE_BANKS)) begin
          fresh[read] = read_sample[bank];
        end
      end
    end
  end

  always_ff @(posedge held_clk) begin
    held <= fresh;
  end

  // SAMPLE SELECT
  // A group starts at sample (gP mod 10) of the held word, or at sample 0 of the fresh word
  // when gP is a multiple of 10, which is index 10 of the pair.
  always_comb begin
    for (int read = 0; read < READS; read++) begin
      sample_window[read] = {fresh[read], held[read]};
      for (int lane = 0; lane < POSITIONS; lane++) begin
        sample[read][lane] = '0;
        for (int index = 0; index < PHASES; index++) begin
          if (f2_phase == PHASE_W'(index)) begin
            sample[read][lane] = sample_window[read][SAMPLE_W * (((index * POSITIONS + 9) % 10) + 1 + lane) +: SAMPLE_W];
          end
        end
      end
    end
  end

  // DECISION WORDS
  always_ff @(posedge word_clk) begin
    for (int track = 0; track < 3; track++) begin
      if (land_valid && land_track == 2'(track)) begin
        next_word[track] <= read_decision;
      end
      if ((land_valid && land_push && land_track == 2'(track)) || (f2_valid && f2_shift)) begin
        current_word[track] <= next_word[track];
      end
    end
  end

  // DECISION SELECT
  // Region bit b holds local position b - 2, so neighbour bit i is position gP - 2 + i and
  // own bit i is position gP - 1 + i.
  assign own_span = {next_word[0], current_word[0]};
  assign left_span = {next_word[1], current_word[1]};
  assign right_span = {next_word[2], current_word[2]};
  assign own_bits = own_span[7'(f2_offset) + 7'd1 +: OWN];
  assign neighbour_bits[0] = left_span[7'(f2_offset) +: WINDOW];
  assign neighbour_bits[1] = right_span[7'(f2_offset) +: WINDOW];

  // Positions before the sector (slice 0) and after it (slice 7) read as 0.
  always_comb begin
    for (int index = 0; index < WINDOW; index++) begin
      neighbour_enable[index] = !(f2_first && first_slice && index < 2) && !(f2_last && last_slice && index >= LAST_LANES + 2);
    end
    for (int index = 0; index < OWN; index++) begin
      own_enable[index] = !(f2_first && first_slice && index < 1) && !(f2_last && last_slice && index >= LAST_LANES + 1);
    end
  end

  assign own_plus = own_enable & own_bits;
  assign own_minus = own_enable & ~own_bits;

  for (genvar side = 0; side < 2; side++) begin : g_side
    assign plus[side] = neighbour_enable & neighbour_bits[side];
    assign minus[side] = neighbour_enable & ~neighbour_bits[side];
  end

  // REFERENCE AND CARRIES
  // The reference row holds -ref and the -352 (units of 256) that the inverted sign bits of the
  // ten tap rows and the sample row leave in the cancel tree. The final pass needs the cleaned
  // sample alone, so its reference is taken as 0.
  always_comb begin
    for (int lane = 0; lane < POSITIONS; lane++) begin
      int reference;
      int count;
      reference = 0;
      for (int index = 0; index < 3; index++) begin
        reference = reference + (index == 1 ? TARGET_CENTRE : TARGET_SIDE) * (int'(own_plus[lane+index]) - int'(own_minus[lane+index]));
      end
      if (pass_final) begin
        reference = 0;
      end
      reference_row[lane] = 11'(-352 - reference);
      count = 0;
      for (int index = 0; index < TAPS_PER_SIDE; index++) begin
        count = count + int'(plus[0][lane+index]) + int'(plus[1][lane+index]);
      end
      plus_count[lane] = 4'(count);
    end
  end

  // STAGE C REGISTERS
  // Every read gets its own copy of the decision window to split the fan-out.
  always_ff @(posedge stage_c_clk) begin
    c_sample <= sample;
    c_reference_row <= reference_row;
    c_plus_count <= plus_count;
    for (int read = 0; read < READS; read++) begin
      c_plus[read] <= plus;
      c_minus[read] <= minus;
    end
  end

endmodule
