// Asynchronous capture FIFO from the channel clock to the core clock.
module mrc_capture_fifo #(
  parameter int DEPTH = 8
) (
  // CHANNEL SIDE
  input  logic        ch_clk,
  input  logic        ch_reset_n,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  output logic        write_full,
  output logic        ch_halt,
  output logic        ch_running,

  // CORE SIDE
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        read_enable,
  output logic [63:0] read_data,
  output logic        read_empty,
  output logic        core_running,
  output logic        core_channel_held   // the core side waits for a channel side in reset
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  logic [63:0]      memory [DEPTH];

  logic [PTR_W-1:0] write_binary;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_binary_next;
  logic [PTR_W-1:0] read_binary;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_binary_next;
  logic [PTR_W-1:0] write_gray_core;    // write pointer seen by the core
  logic [PTR_W-1:0] read_gray_channel;  // read pointer seen by the channel side

  logic             ch_ready;
  logic             ch_clear;
  logic             core_halt;
  logic             core_ready;
  logic             core_clear;
  logic             core_halt_channel;
  logic             core_ready_channel;
  logic             ch_halt_core;
  logic             ch_ready_core;

  // HANDSHAKE
  mrc_sync #(.WIDTH(2)) u_sync_core_flags (
    .clk (ch_clk),
    .d   ({core_halt, core_ready}),
    .q   ({core_halt_channel, core_ready_channel})
  );

  mrc_sync #(.WIDTH(2)) u_sync_channel_flags (
    .clk (clk),
    .d   ({ch_halt, ch_ready}),
    .q   ({ch_halt_core, ch_ready_core})
  );

  mrc_fifo_handshake u_channel_handshake (
    .clk         (ch_clk),
    .reset_n     (ch_reset_n),
    .other_halt  (core_halt_channel),
    .other_ready (core_ready_channel),
    .halt        (ch_halt),
    .ready       (ch_ready),
    .clear       (ch_clear),
    .running     (ch_running),
    .other_held  ()
  );

  mrc_fifo_handshake u_core_handshake (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .other_halt  (ch_halt_core),
    .other_ready (ch_ready_core),
    .halt        (core_halt),
    .ready       (core_ready),
    .clear       (core_clear),
    .running     (core_running),
    .other_held  (core_channel_held)
  );

  // WRITE SIDE
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge ch_clk) begin
    if (ch_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (ch_running && write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge ch_clk) begin
    if (ch_running && write_enable) begin
      memory[write_binary[ADDR_W-1:0]] <= write_data;
    end
  end

  mrc_sync #(.WIDTH(PTR_W)) u_sync_read_pointer (
    .clk (ch_clk),
    .d   (read_gray),
    .q   (read_gray_channel)
  );

  assign write_full = (write_gray == {~read_gray_channel[PTR_W-1:PTR_W-2], read_gray_channel[PTR_W-3:0]});

  // READ SIDE
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (core_running && read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  mrc_sync #(.WIDTH(PTR_W)) u_sync_write_pointer (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign read_empty = (read_gray == write_gray_core);
  assign read_data = memory[read_binary[ADDR_W-1:0]];

  // CHECKS
  always_ff @(posedge ch_clk) begin
    if (ch_running && write_enable) begin
      assert (!write_full)
        else $error("capture FIFO overflow");
    end
  end

  always_ff @(posedge clk) begin
    if (core_running && read_enable) begin
      assert (!read_empty)
        else $error("capture FIFO read while empty");
    end
  end

endmodule
