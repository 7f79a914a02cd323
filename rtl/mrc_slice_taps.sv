// Stage U and the 40 tap registers with their loads.
module mrc_slice_taps
  import mrc_pkg::*;
(
  input  logic                            clk,            // tap clock
  input  logic                            reset,

  // load from either bus
  input  logic                            load,
  input  logic [5:0]                      load_index,
  input  logic [TAP_W-1:0]                load_value,

  // update
  input  logic                            update,
  input  logic [READS-1:0]                pass_mask,
  input  logic [READS-1:0][3:0]           pass_step,
  input  logic [TAPS-1:0][GRADIENT_W-1:0] gradient,

  output logic [TAPS-1:0][TAP_W-1:0]      tap
);

  localparam logic [TAP_W-1:0] TAP_MAX = {1'b0, {(TAP_W - 1){1'b1}}};
  localparam logic [TAP_W-1:0] TAP_MIN = {1'b1, {(TAP_W - 1){1'b0}}};

  for (genvar index = 0; index < TAPS; index++) begin : g_tap
    logic signed [GRADIENT_W:0] doubled;
    logic [GRADIENT_W:0]        scaled;
    logic [TAP_W:0]             total;
    logic [TAP_W-1:0]           updated;

    // UPDATE
    // Shifting 2g instead of g leaves the rounding bit of (g + h) >>> step in bit 0, which then
    // enters the adder as a carry. At step 0 that bit is 0.
    assign doubled = {gradient[index], 1'b0};
    assign scaled = doubled >>> pass_step[index / TAPS_PER_READ];
    assign total = {tap[index][TAP_W-1], tap[index]} + {{(TAP_W - GRADIENT_W + 1){scaled[GRADIENT_W]}}, scaled[GRADIENT_W:1]} + (TAP_W+1)'(scaled[0]);

    always_comb begin
      if (total[TAP_W] == total[TAP_W-1]) begin
        updated = total[TAP_W-1:0];
      end else if (total[TAP_W]) begin
        updated = TAP_MIN;
      end else begin
        updated = TAP_MAX;
      end
    end

    // REGISTER
    always_ff @(posedge clk) begin
      if (reset) begin
        tap[index] <= '0;
      end else if (load && load_index == 6'(index)) begin
        tap[index] <= load_value;
      end else if (update && pass_mask[index / TAPS_PER_READ]) begin
        tap[index] <= updated;
      end
    end
  end

endmodule
