// Bank port control: sample word fetch, decision word reads and bus writes.
module mrc_slice_fetch
  import mrc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // pass
  input  logic                  pass_start,
  input  logic [READS-1:0]      pass_mask,
  input  logic                  f0_valid,
  input  logic                  f0_fetch,
  input  logic [5:0]            f0_row,
  input  logic [2:0]            f0_rotation,
  input  logic                  refill,         // a group at F2 leaves its decision word

  // bus write
  input  logic                  bank_write,
  input  logic [2:0]            write_bank,
  input  logic [7:0]            write_address,

  // bank pins
  output logic [7:0]            bank_enable,
  output logic [7:0]            bank_write_enable,
  output logic [7:0][7:0]       bank_address,

  // decision words into the window
  output logic                  primed,
  output logic                  land_valid,
  output logic [1:0]            land_track,
  output logic                  land_push
);

  logic [2:0] read_count;           // decision reads left in the burst
  logic [1:0] read_track;           // 0 own, 1 left, 2 right
  logic [6:0] read_word;            // region word
  logic       read_push;            // prefill: the landing word also moves next into current
  logic       decision_read;
  logic [7:0] decision_address;
  logic       read1_valid;
  logic [1:0] read1_track;
  logic       read1_push;
  logic       decision_write;

  // DECISION READS
  // A pass starts with two words of each track (prefill), and every group that leaves a word
  // orders the word after the next one, round robin over the three tracks.
  assign decision_read = read_count != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= '0;
      primed <= 1'b0;
    end else if (pass_start) begin
      read_count <= 3'd6;
      primed <= 1'b0;
    end else if (refill) begin
      read_count <= 3'd3;
    end else if (decision_read) begin
      read_count <= read_count - 1'b1;
      if (read_push && read_count == 3'd1) begin
        primed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      read_track <= '0;
      read_word <= '0;
      read_push <= 1'b1;
    end else if (refill) begin
      read_track <= '0;
      read_push <= 1'b0;
    end else if (decision_read) begin
      if (read_track == 2'd2) begin
        read_track <= '0;
        read_word <= read_word + 1'b1;
      end else begin
        read_track <= read_track + 1'b1;
      end
    end
  end

  always_comb begin
    case (read_track)
      2'd1: decision_address = 8'(REGION_LEFT) + {1'b0, read_word};
      2'd2: decision_address = 8'(REGION_RIGHT) + {1'b0, read_word};
      default: decision_address = 8'(REGION_OWN) + {1'b0, read_word};
    endcase
  end

  // The word is in the read register one cycle after the read and lands in the window a cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      read1_valid <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      read1_valid <= decision_read;
      land_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_track <= read_track;
    read1_push <= read_push;
    land_track <= read1_track;
    land_push <= read1_push;
  end

  // SAMPLE BANKS
  // Word w of read r is in bank (w + r) mod 7, so bank b serves read (b - w) mod 7 if that is below 4.
  for (genvar bank = 0; bank < SAMPLE_BANKS; bank++) begin : g_sample_bank
    logic       read_enable;
    logic [7:0] read_address;
    logic       write_here;

    always_comb begin
      read_enable = 1'b0;
      read_address = {2'b0, f0_row};
      for (int read = 0; read < READS; read++) begin
        if (f0_rotation == 3'((bank - read + SAMPLE_BANKS) % SAMPLE_BANKS)) begin
          read_enable = f0_valid && f0_fetch && pass_mask[read];
          read_address = {2'(read), f0_row};
        end
      end
    end

    assign write_here = bank_write && write_bank == 3'(bank);
    assign bank_enable[bank] = read_enable || write_here;
    assign bank_write_enable[bank] = write_here;
    assign bank_address[bank] = write_here ? write_address : read_address;
  end

  // DECISION BANK
  assign decision_write = bank_write && write_bank == 3'(DECISION_BANK);
  assign bank_enable[DECISION_BANK] = decision_read || decision_write;
  assign bank_write_enable[DECISION_BANK] = decision_write;
  assign bank_address[DECISION_BANK] = decision_write ? write_address : decision_address;

endmodule
