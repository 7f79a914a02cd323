// Stages W1 and W2: weighted sum of the four reads' short samples for each lane.
module mrc_slice_weighting
  import mrc_pkg::*;
(
  input  logic                                       clk,            // weighting clock
  input  logic                                       load_weights,
  input  logic [READS-1:0][WEIGHT_W-1:0]             start_weights,
  input  logic [READS-1:0][POSITIONS-1:0][OUT_W-1:0] short_sample,   // z = sat_8(y >>> 6)
  output logic [POSITIONS-1:0][OUT_W-1:0]            result
);

  // The weights sum to 256, so the weighted sum with its rounding constant fits 16 bits and
  // its top byte is the output without a clamp.
  localparam int ROWS = READS * WEIGHT_W + 1;
  localparam int WIDTH = 2 * OUT_W;
  localparam int W1_ROWS = 4;                      // W1 ends six adder levels down

  // The short samples enter the products with their sign bit inverted, which adds 128 w per
  // read and 128 x 256 in all. The offset row takes that back and adds the rounding constant.
  localparam logic [WIDTH-1:0] OFFSET_ROW = WIDTH'(128 - 128 * 256);

  logic [READS-1:0][WEIGHT_W-1:0] weight;

  // WEIGHTS
  always_ff @(posedge clk) begin
    if (load_weights) begin
      weight <= start_weights;
    end
  end

  for (genvar lane = 0; lane < POSITIONS; lane++) begin : g_lane
    logic [ROWS-1:0][WIDTH-1:0]    rows;
    logic [W1_ROWS-1:0][WIDTH-1:0] partial;
    logic [W1_ROWS-1:0][WIDTH-1:0] w1_rows;
    logic [1:0][WIDTH-1:0]         w2_rows;
    logic [OUT_W-1:0]              rounded;
    logic [7:0]                    unused_fraction;

    // W1 PRODUCTS
    for (genvar read = 0; read < READS; read++) begin : g_read
      logic [OUT_W-1:0] biased;
      assign biased = {~short_sample[read][lane][OUT_W-1], short_sample[read][lane][OUT_W-2:0]};
      for (genvar bit_index = 0; bit_index < WEIGHT_W; bit_index++) begin : g_bit
        assign rows[WEIGHT_W*read+bit_index] = WIDTH'({OUT_W{weight[read][bit_index]}} & biased) << bit_index;
      end
    end

    assign rows[ROWS-1] = OFFSET_ROW;

    mrc_slice_csa #(
      .ROWS     (ROWS),
      .WIDTH    (WIDTH),
      .OUT_ROWS (W1_ROWS)
    ) u_w1_tree (
      .rows     (rows),
      .reduced  (partial)
    );

    always_ff @(posedge clk) begin
      w1_rows <= partial;
    end

    // W2 SUM AND ROUNDING
    mrc_slice_csa #(
      .ROWS     (W1_ROWS),
      .WIDTH    (WIDTH)
    ) u_w2_tree (
      .rows     (w1_rows),
      .reduced  (w2_rows)
    );

    assign {rounded, unused_fraction} = w2_rows[0] + w2_rows[1];

    always_ff @(posedge clk) begin
      result[lane] <= rounded;
    end
  end

endmodule
