// Synchronizer model for the harness: the latest bit change may take one extra cycle, as after metastability.
module mrc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_1;
  logic [WIDTH-1:0] previous;

  // Only a bit that alone changed since the last edge can have been near it
  always @(posedge clk) begin
    previous <= d;
    for (int b = 0; b < WIDTH; b++) begin
      if ((d ^ previous) == (WIDTH'(1) << b) && $urandom_range(1) == 1) begin
        stage_1[b] <= stage_1[b];
      end else begin
        stage_1[b] <= d[b];
      end
    end
    q <= stage_1;
  end

endmodule
