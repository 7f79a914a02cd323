// One channel stage of the broadcast, result and return buses and the core reset.
module mrc_hop
  import mrc_pkg::*;
#(
  parameter int CHANNEL = 0                     // 0 west of slice 0, k + 1 east of slice k
)
(
  input  logic                  clk,
  input  logic                  reset_n_in,
  output logic                  reset_n_out,

  // BROADCAST, WEST TO EAST
  input  logic [BC_W-1:0]       bc_in,
  output logic [BC_W-1:0]       bc_out,

  // RESULTS, WEST TO EAST
  input  logic                  res_in_valid,
  input  logic                  res_in_kind,
  input  logic                  res_in_busy,
  input  logic [POSITIONS-1:0]  res_in_mask,
  input  logic [RES_DATA_W-1:0] res_in_data,
  input  logic                  local_valid,
  input  logic                  local_busy,
  input  logic [POSITIONS-1:0]  local_mask,
  input  logic [RES_DATA_W-1:0] local_data,
  input  logic                  tap_valid,
  input  logic [TAP_W-1:0]      tap_data,
  output logic                  res_out_valid,
  output logic                  res_out_kind,
  output logic                  res_out_busy,
  output logic [POSITIONS-1:0]  res_out_mask,
  output logic [RES_DATA_W-1:0] res_out_data,

  // RETURN, EAST TO WEST
  input  logic [RT_W-1:0]       rt_in,
  output logic [RT_W-1:0]       rt_out,

  // SLICE SCAN CHAINS, EAST IN AND WEST OUT
  input  logic [SCAN_LANES-1:0] scan_east_in,
  output logic [SCAN_LANES-1:0] scan_east_out,
  input  logic [SCAN_LANES-1:0] scan_west_in,
  output logic [SCAN_LANES-1:0] scan_west_out
);

  logic                  tap_sum_beat;
  logic [TAP_SUM_W-1:0]  tap_sum;
  logic [RES_DATA_W-1:0] through_data;

  // RESET CHAIN
  always_ff @(posedge clk) begin
    reset_n_out <= reset_n_in;
  end

  // BROADCAST
  always_ff @(posedge clk) begin
    if (!reset_n_in) begin
      bc_out[BC_W-1] <= 1'b0;
    end else begin
      bc_out[BC_W-1] <= bc_in[BC_W-1];
    end
  end

  always_ff @(posedge clk) begin
    bc_out[BC_W-2:0] <= bc_in[BC_W-2:0];
  end

  // TAP SUM ADDER
  assign tap_sum_beat = res_in_valid && (res_in_kind == RES_TAP_SUM);
  assign tap_sum = res_in_data[TAP_SUM_W-1:0] + {{(TAP_SUM_W - TAP_W){tap_data[TAP_W-1]}}, tap_data};

  always_comb begin
    through_data = res_in_data;
    if (tap_sum_beat) begin
      through_data[TAP_SUM_W-1:0] = tap_sum;
    end
  end

  // RESULT MERGE
  always_ff @(posedge clk) begin
    if (!reset_n_in) begin
      res_out_valid <= 1'b0;
      res_out_busy <= 1'b0;
    end else begin
      res_out_valid <= res_in_valid || local_valid;
      res_out_busy <= res_in_busy || local_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (local_valid) begin
      res_out_kind <= RES_RESULT;
      res_out_mask <= local_mask;
      res_out_data <= local_data;
    end else begin
      res_out_kind <= res_in_kind;
      res_out_mask <= res_in_mask;
      res_out_data <= through_data;
    end
  end

  // RETURN
  always_ff @(posedge clk) begin
    if (!reset_n_in) begin
      rt_out[RT_W-1] <= 1'b0;
    end else begin
      rt_out[RT_W-1] <= rt_in[RT_W-1];
    end
  end

  always_ff @(posedge clk) begin
    rt_out[RT_W-2:0] <= rt_in[RT_W-2:0];
  end

  // SCAN PIPELINE
  // Slice k's chains take one plain flop in each channel from 0 to k on the way in and from k + 1
  // to 0 on the way out, so no scan stage is longer than a slice and a channel. Lanes of slices
  // that the chain does not cross here pass through, and synthesis drops them.
  logic [SCAN_LANES-1:0] scan_east_stage;
  logic [SCAN_LANES-1:0] scan_west_stage;

  always_ff @(posedge clk) begin
    scan_east_stage <= scan_east_in;
    scan_west_stage <= scan_west_in;
  end

  for (genvar lane = 0; lane < SCAN_LANES; lane++) begin : scan_lane
    assign scan_east_out[lane] = (lane / SLICE_CHAINS >= CHANNEL) ? scan_east_stage[lane] : scan_east_in[lane];
    assign scan_west_out[lane] = (lane / SLICE_CHAINS + 1 >= CHANNEL) ? scan_west_stage[lane] : scan_west_in[lane];
  end

  // CHECKS
  // The checks start once the reset has been low for 16 cycles, because a random start state fills the reset's
  // synchronizer and hop stages with up to 11 cycles of noise that a shorter wait takes for a reset.
  int unsigned reset_cycles = 0;
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_cycles <= !reset_n_in ? reset_cycles + 1 : 0;
    if (!reset_n_in && reset_cycles >= 15) checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_on && reset_n_in) begin
      assert (!(local_valid && res_in_valid))
        else $error("local and through result in one cycle");
      assert (tap_valid == tap_sum_beat)
        else $error("tap-sum beat without its tap");
    end
  end

endmodule
