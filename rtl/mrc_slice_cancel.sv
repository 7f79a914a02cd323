// Stage C: the 4P cancellers and the decision registers that follow the errors into stage G.
module mrc_slice_cancel
  import mrc_pkg::*;
#(
  localparam int WINDOW = POSITIONS + 4
) (
  input  logic                                          clk,
  input  logic [TAPS-1:0][TAP_W-1:0]                    taps,
  input  logic [READS-1:0][POSITIONS-1:0][SAMPLE_W-1:0] c_sample,
  input  logic [READS-1:0][1:0][WINDOW-1:0]             c_plus,
  input  logic [READS-1:0][1:0][WINDOW-1:0]             c_minus,
  input  logic [POSITIONS-1:0][10:0]                    c_reference_row,
  input  logic [POSITIONS-1:0][3:0]                     c_plus_count,
  input  logic [POSITIONS-1:0]                          c_lanes,
  output logic [READS-1:0][POSITIONS-1:0][ERROR_W-1:0]  error,
  output logic [READS-1:0][1:0][WINDOW-1:0]             g_plus,
  output logic [READS-1:0][1:0][WINDOW-1:0]             g_minus,
  output logic [1:0][TAPS_PER_SIDE-1:0][2:0]            g_minus_count
);

  logic [1:0][TAPS_PER_SIDE-1:0][2:0] minus_count;

  // CANCELLERS
  for (genvar read = 0; read < READS; read++) begin : g_read
    for (genvar lane = 0; lane < POSITIONS; lane++) begin : g_lane
      logic [TAPS_PER_READ-1:0] plus;
      logic [TAPS_PER_READ-1:0] minus;

      for (genvar side = 0; side < 2; side++) begin : g_side
        assign plus[TAPS_PER_SIDE*side +: TAPS_PER_SIDE] = c_plus[read][side][lane +: TAPS_PER_SIDE];
        assign minus[TAPS_PER_SIDE*side +: TAPS_PER_SIDE] = c_minus[read][side][lane +: TAPS_PER_SIDE];
      end

      mrc_slice_canceller u_canceller (
        .clk           (clk),
        .taps          (taps[TAPS_PER_READ*read +: TAPS_PER_READ]),
        .plus          (plus),
        .minus         (minus),
        .sample        (c_sample[read][lane]),
        .reference_row (c_reference_row[lane]),
        .plus_count    (c_plus_count[lane]),
        .lane_valid    (c_lanes[lane]),
        .error         (error[read][lane])
      );
    end
  end

  // GRADIENT CARRIES
  // A decision of -1 negates the error, which takes one carry per lane.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      for (int offset = 0; offset < TAPS_PER_SIDE; offset++) begin
        int count;
        count = 0;
        for (int lane = 0; lane < POSITIONS; lane++) begin
          count = count + int'(c_minus[0][side][lane+offset]);
        end
        minus_count[side][offset] = 3'(count);
      end
    end
  end

  // STAGE G REGISTERS
  always_ff @(posedge clk) begin
    g_plus <= c_plus;
    g_minus <= c_minus;
    g_minus_count <= minus_count;
  end

endmodule
