// Two-flop synchronizer for level and Gray-coded signals.
module mrc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_1;

  always_ff @(posedge clk) begin
    stage_1 <= d;
    q <= stage_1;
  end

endmodule
