// Stage C for one read and one lane: cancel both neighbours and form the saturated error.
module mrc_slice_canceller
  import mrc_pkg::*;
(
  input  logic                                 clk,
  input  logic [TAPS_PER_READ-1:0][TAP_W-1:0]  taps,          // index 5n + k + 2
  input  logic [TAPS_PER_READ-1:0]             plus,          // decision +1, the tap is subtracted
  input  logic [TAPS_PER_READ-1:0]             minus,         // decision -1, the tap is added
  input  logic [SAMPLE_W-1:0]                  sample,
  input  logic [10:0]                          reference_row, // -ref - 352, in units of 256
  input  logic [3:0]                           plus_count,    // carries of the negated taps
  input  logic                                 lane_valid,
  output logic [ERROR_W-1:0]                   error
);

  localparam int ROWS = TAPS_PER_READ + 2;

  logic [ROWS-1:0][SUM_W-1:0] rows;
  logic [1:0][SUM_W-1:0]      partial;
  logic [SUM_W-5:0]           scaled;
  logic [3:0]                 unused_fraction;
  logic                       fits;
  logic [ERROR_W-1:0]         error_next;

  // TAP TERMS
  // A tap term is -d a, taken as ~a plus a carry for d = +1. The top bit is inverted and its
  // weight of -2^13 per row moves into the reference row, so the tree carries no sign extension.
  for (genvar tap = 0; tap < TAPS_PER_READ; tap++) begin : g_term
    logic [TAP_W-1:0] term;
    assign term = ({TAP_W{plus[tap]}} & ~taps[tap]) | ({TAP_W{minus[tap]}} & taps[tap]);
    assign rows[tap] = {{(SUM_W - TAP_W){1'b0}}, ~term[TAP_W-1], term[TAP_W-2:0]};
  end

  // SAMPLE AND REFERENCE
  assign rows[TAPS_PER_READ] = {5'b0, ~sample[SAMPLE_W-1], sample[SAMPLE_W-2:0], 8'b0};
  assign rows[TAPS_PER_READ+1] = {reference_row, 4'b0, plus_count};

  // SUM
  mrc_slice_csa #(
    .ROWS    (ROWS),
    .WIDTH   (SUM_W)
  ) u_tree (
    .rows    (rows),
    .reduced (partial)
  );

  assign {scaled, unused_fraction} = partial[0] + partial[1];

  // ERROR SATURATION
  assign fits = (scaled[SUM_W-5:ERROR_W-1] == '0) || (scaled[SUM_W-5:ERROR_W-1] == '1);

  always_comb begin
    if (fits) begin
      error_next = scaled[ERROR_W-1:0];
    end else if (scaled[SUM_W-5]) begin
      error_next = {1'b1, {(ERROR_W - 1){1'b0}}};
    end else begin
      error_next = {1'b0, {(ERROR_W - 1){1'b1}}};
    end
  end

  // An invalid lane's error is zero, so it adds nothing to a gradient.
  always_ff @(posedge clk) begin
    if (lane_valid) begin
      error <= error_next;
    end else begin
      error <= '0;
    end
  end

endmodule
