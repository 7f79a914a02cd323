// Width converter from result beats of up to POSITIONS samples to four samples a cycle.
module mrc_width_converter
  import mrc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // RESULT BEATS
  input  logic                  beat_valid,
  input  logic [2:0]            beat_count,
  input  logic [RES_DATA_W-1:0] beat_data,
  output logic                  beat_pop,

  // DETECTOR
  output logic [31:0]           det_data,
  output logic                  det_valid,
  input  logic                  det_ready,
  output logic                  det_sent
);

  localparam int CAPACITY = POSITIONS + 3;        // never starves at four a cycle
  localparam int BUFFER_BITS = CAPACITY * OUT_W;

  logic [BUFFER_BITS-1:0] buffer;                 // unused slots kept at zero
  logic [3:0]             count;
  logic                   produce;
  logic [3:0]             count_after;
  logic [BUFFER_BITS-1:0] shifted;
  logic [RES_DATA_W-1:0]  beat_mask;
  logic                   skid_valid;
  logic [31:0]            skid_data;
  logic                   out_free;
  logic [31:0]            skid_limited;
  logic [31:0]            buffer_limited;

  // BUFFER
  assign produce = (count >= 4'd4) && !skid_valid;
  assign count_after = produce ? count - 4'd4 : count;
  assign beat_pop = beat_valid && ({1'b0, beat_count} + count_after <= 4'(CAPACITY));
  assign shifted = produce ? (buffer >> 32) : buffer;

  always_comb begin
    for (int lane = 0; lane < POSITIONS; lane++) begin
      beat_mask[lane*OUT_W +: OUT_W] = (lane < beat_count) ? '1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 4'd0;
      buffer <= '0;
    end else begin
      if (beat_pop) begin
        count <= count_after + {1'b0, beat_count};
        buffer <= shifted | ({{(BUFFER_BITS - RES_DATA_W){1'b0}}, beat_data & beat_mask} << (OUT_W * count_after));
      end else begin
        count <= count_after;
        buffer <= shifted;
      end
    end
  end

  // DETECTOR RANGE
  // The detector holds each sample's magnitude in seven bits, so -128 leaves as -127. The limit
  // sits on both words ahead of the output mux, off the det_ready path.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      skid_limited[lane*OUT_W +: OUT_W] = (skid_data[lane*OUT_W +: OUT_W] == 8'h80) ? 8'h81 : skid_data[lane*OUT_W +: OUT_W];
      buffer_limited[lane*OUT_W +: OUT_W] = (buffer[lane*OUT_W +: OUT_W] == 8'h80) ? 8'h81 : buffer[lane*OUT_W +: OUT_W];
    end
  end

  // OUTPUT REGISTER AND SKID: det_ready steers only these two words
  assign out_free = !det_valid || det_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      det_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (out_free) begin
        det_valid <= 1'b1;
        skid_valid <= 1'b0;
      end
    end else if (produce) begin
      if (out_free) begin
        det_valid <= 1'b1;
      end else begin
        skid_valid <= 1'b1;
      end
    end else if (out_free) begin
      det_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      det_data <= '0;
    end else if (skid_valid && out_free) begin
      det_data <= skid_limited;
    end else if (produce && out_free) begin
      det_data <= buffer_limited;
    end
  end

  always_ff @(posedge clk) begin
    if (produce && !out_free) begin
      skid_data <= buffer[31:0];
    end
  end

  assign det_sent = det_valid && det_ready;

endmodule
