// Tap read stream: the 40 taps in index order on tap_valid and tap_data.
module mrc_slice_tap_read
  import mrc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       start,
  input  logic                       selected,       // this slice is read, else zeros are sent
  input  logic [TAPS-1:0][TAP_W-1:0] tap,
  output logic                       tap_valid,
  output logic [TAP_W-1:0]           tap_data
);

  logic                   active;
  logic                   active_selected;
  logic [5:0]             index;
  logic [TAP_W-1:0]       value;
  logic [63:0][TAP_W-1:0] padded;   // index is six bits wide

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (index == 6'(TAPS - 1)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      index <= '0;
      active_selected <= selected;
    end else if (active) begin
      index <= index + 1'b1;
    end
  end

  // SELECT
  assign padded = {{(64 - TAPS){{TAP_W{1'b0}}}}, tap};
  assign value = padded[index];

  // OUTPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (active && active_selected) begin
      tap_data <= value;
    end else begin
      tap_data <= '0;
    end
  end

endmodule
