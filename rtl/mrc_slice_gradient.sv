// Stage G: the 40 tap gradients, each a signed sum of the group's errors.
module mrc_slice_gradient
  import mrc_pkg::*;
#(
  localparam int WINDOW = POSITIONS + 4
) (
  input  logic                                          clk,            // gradient clock
  input  logic [READS-1:0][POSITIONS-1:0][ERROR_W-1:0]  error,
  input  logic [READS-1:0][1:0][WINDOW-1:0]             g_plus,
  input  logic [READS-1:0][1:0][WINDOW-1:0]             g_minus,
  input  logic [1:0][TAPS_PER_SIDE-1:0][2:0]            g_minus_count,
  output logic [TAPS-1:0][GRADIENT_W-1:0]               gradient
);

  localparam int ROWS = POSITIONS + 1;

  // The error terms have their sign bit inverted, and the -512 per lane that this leaves goes
  // into the last row with the carries of the negated errors. An invalid lane has a zero error,
  // which still sums to zero when negated with its carry.
  localparam logic [3:0] LANE_OFFSET = 4'(16 - POSITIONS);

  for (genvar read = 0; read < READS; read++) begin : g_read
    for (genvar side = 0; side < 2; side++) begin : g_side
      for (genvar offset = 0; offset < TAPS_PER_SIDE; offset++) begin : g_tap
        localparam int TAP = TAPS_PER_READ * read + TAPS_PER_SIDE * side + offset;

        logic [ROWS-1:0][GRADIENT_W-1:0] rows;
        logic [1:0][GRADIENT_W-1:0]      partial;

        for (genvar lane = 0; lane < POSITIONS; lane++) begin : g_lane
          logic               add;
          logic               subtract;
          logic [ERROR_W-1:0] term;
          assign add = g_plus[read][side][lane+offset];
          assign subtract = g_minus[read][side][lane+offset];
          assign term = ({ERROR_W{add}} & error[read][lane]) | ({ERROR_W{subtract}} & ~error[read][lane]);
          assign rows[lane] = {3'b0, ~term[ERROR_W-1], term[ERROR_W-2:0]};
        end

        assign rows[POSITIONS] = {LANE_OFFSET, 6'b0, g_minus_count[side][offset]};

        mrc_slice_csa #(
          .ROWS    (ROWS),
          .WIDTH   (GRADIENT_W)
        ) u_tree (
          .rows    (rows),
          .reduced (partial)
        );

        always_ff @(posedge clk) begin
          gradient[TAP] <= partial[0] + partial[1];
        end
      end
    end
  end

endmodule
