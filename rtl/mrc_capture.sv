// Channel-side capture: sector alignment, packing of ten samples a word and end markers.
module mrc_capture
  import mrc_pkg::*;
(
  input  logic        ch_clk,
  input  logic [23:0] ch_sample,
  input  logic        ch_valid,
  input  logic [3:0]  ch_sector,

  // CONTROLS FROM THE CORE CLOCK
  input  logic        arm_toggle,
  input  logic        abort_toggle,

  // CAPTURE FIFO
  input  logic        fifo_halt,
  input  logic        fifo_running,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [63:0] fifo_data
);

  localparam int LANES = 4;
  localparam int WORD_SAMPLES = 10;
  localparam int BEAT_BITS = LANES * SAMPLE_W;
  localparam int WORD_BITS = WORD_SAMPLES * SAMPLE_W;
  localparam int HELD_BITS = (WORD_SAMPLES - 1) * SAMPLE_W;
  localparam int MERGE_BITS = (WORD_SAMPLES + LANES - 1) * SAMPLE_W;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    ARMED  = 2'd1,
    ACTIVE = 2'd2
  } state_t;

  state_t                state;
  logic                  beat_valid;
  logic [BEAT_BITS-1:0]  beat_samples;
  logic [3:0]            beat_sector;
  logic                  arm_seen;
  logic                  abort_seen;
  logic                  arm_last;
  logic                  abort_last;
  logic                  arm_edge;
  logic                  abort_edge;

  logic                  mark;
  logic [1:0]            mark_lane;
  logic [15:0]           remaining;         // samples still to take in this read
  logic [1:0]            take_offset;
  logic [2:0]            take_count;
  logic                  start;
  logic                  early;
  logic                  finish;

  logic                  pack_restart;      // decode stage output: a new capture
  logic [BEAT_BITS-1:0]  pack_samples;      // decode stage output: taken samples from lane 0 up
  logic [2:0]            pack_count;
  logic                  pack_marker;
  logic [3:0]            pack_tag;

  logic [HELD_BITS-1:0]  held_bits;
  logic [3:0]            held_count;
  logic [BEAT_BITS-1:0]  aligned;
  logic [BEAT_BITS-1:0]  take_mask;
  logic [MERGE_BITS-1:0] merged;
  logic [3:0]            total;
  logic                  word_ready;

  logic                  word_valid;
  logic [WORD_BITS-1:0]  word_samples;
  logic                  marker_pending;
  logic [3:0]            marker_tag;

  // INPUT REGISTERS
  always_ff @(posedge ch_clk) begin
    beat_valid <= ch_valid;
    beat_samples <= ch_sample;
    beat_sector <= ch_sector;
  end

  // ARM AND ABORT
  mrc_sync #(.WIDTH(2)) u_sync_controls (
    .clk (ch_clk),
    .d   ({arm_toggle, abort_toggle}),
    .q   ({arm_seen, abort_seen})
  );

  // While stopped for a reset, edges are absorbed so that a toggle cleared by the core reset starts nothing
  always_ff @(posedge ch_clk) begin
    if (fifo_halt || fifo_running) begin
      arm_last <= arm_seen;
      abort_last <= abort_seen;
    end
  end

  assign arm_edge = fifo_running && (arm_seen != arm_last);
  assign abort_edge = fifo_running && (abort_seen != abort_last);

  // SECTOR MARK
  assign mark = beat_valid && (beat_sector != 4'd0);

  always_comb begin
    if (beat_sector[0]) begin
      mark_lane = 2'd0;
    end else if (beat_sector[1]) begin
      mark_lane = 2'd1;
    end else if (beat_sector[2]) begin
      mark_lane = 2'd2;
    end else begin
      mark_lane = 2'd3;
    end
  end

  // SAMPLES TAKEN FROM THIS BEAT
  always_comb begin
    take_offset = 2'd0;
    take_count = 3'd0;
    start = 1'b0;
    early = 1'b0;
    finish = 1'b0;
    if (fifo_running && !abort_edge && !arm_edge && beat_valid) begin
      if (state == ARMED && mark) begin
        start = 1'b1;
        take_offset = mark_lane;
        take_count = 3'd4 - {1'b0, mark_lane};
      end else if (state == ACTIVE) begin
        if (mark && remaining > {14'd0, mark_lane}) begin
          early = 1'b1;
          take_count = {1'b0, mark_lane};
        end else if (remaining <= 16'd4) begin
          finish = 1'b1;
          take_count = remaining[2:0];
        end else begin
          take_count = 3'd4;
        end
      end
    end
  end

  // DECODE STAGE
  assign aligned = beat_samples >> (SAMPLE_W * take_offset);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      take_mask[lane*SAMPLE_W +: SAMPLE_W] = (lane < take_count) ? '1 : '0;
    end
  end

  always_ff @(posedge ch_clk) begin
    if (!fifo_running) begin
      pack_restart <= 1'b1;
      pack_count <= 3'd0;
      pack_marker <= 1'b0;
    end else begin
      pack_restart <= arm_edge || abort_edge;
      pack_count <= take_count;
      pack_marker <= abort_edge || early;
    end
  end

  always_ff @(posedge ch_clk) begin
    pack_samples <= aligned & take_mask;
    pack_tag <= abort_edge ? TAG_ABORT_DONE : TAG_EARLY_MARK;
  end

  // PACKING STAGE
  assign merged = {{(MERGE_BITS - HELD_BITS){1'b0}}, held_bits}
                | ({{(MERGE_BITS - BEAT_BITS){1'b0}}, pack_samples} << (SAMPLE_W * held_count));
  assign total = held_count + {1'b0, pack_count};
  assign word_ready = (total >= 4'(WORD_SAMPLES));

  always_ff @(posedge ch_clk) begin
    if (pack_restart) begin
      held_count <= 4'd0;
    end else if (word_ready) begin
      held_count <= total - 4'(WORD_SAMPLES);
    end else begin
      held_count <= total;
    end
  end

  // Unused slots stay zero from the restart on, so the merge is a plain OR
  always_ff @(posedge ch_clk) begin
    if (pack_restart) begin
      held_bits <= '0;
    end else if (word_ready) begin
      held_bits <= {{(HELD_BITS - (MERGE_BITS - WORD_BITS)){1'b0}}, merged[MERGE_BITS-1:WORD_BITS]};
    end else begin
      held_bits <= merged[HELD_BITS-1:0];
    end
  end

  always_ff @(posedge ch_clk) begin
    if (!fifo_running || pack_restart) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_ready;
    end
  end

  always_ff @(posedge ch_clk) begin
    if (word_ready) begin
      word_samples <= merged[WORD_BITS-1:0];
    end
  end

  // CAPTURE STATE
  always_ff @(posedge ch_clk) begin
    if (!fifo_running) begin
      state <= IDLE;
    end else if (abort_edge) begin
      state <= IDLE;
    end else if (arm_edge) begin
      state <= ARMED;
    end else if (start) begin
      state <= ACTIVE;
    end else if (early || finish) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge ch_clk) begin
    if (arm_edge) begin
      remaining <= 16'(SECTOR_POSITIONS);
    end else if (start || state == ACTIVE) begin
      remaining <= remaining - {13'd0, take_count};
    end
  end

  // END MARKERS, AFTER THE LAST WORD OF THE SAME BEAT
  always_ff @(posedge ch_clk) begin
    if (!fifo_running) begin
      marker_pending <= 1'b0;
    end else if (pack_marker) begin
      marker_pending <= 1'b1;
    end else if (fifo_write && !word_valid) begin
      marker_pending <= 1'b0;
    end
  end

  always_ff @(posedge ch_clk) begin
    if (pack_marker) begin
      marker_tag <= pack_tag;
    end
  end

  // FIFO WRITE
  assign fifo_write = word_valid || (marker_pending && !fifo_full);
  assign fifo_data = word_valid ? {TAG_SAMPLES, word_samples} : {marker_tag, 60'd0};

endmodule
