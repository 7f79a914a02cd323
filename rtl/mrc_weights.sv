// Offset weights by a sequential restoring divide, remainder to the largest weight.
module mrc_weights
  import mrc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         start,
  input  logic [READS-1:0]             mask,
  input  logic [READS*8-1:0]           offsets,
  output logic [READS*WEIGHT_W-1:0]    weights,
  output logic                         done
);

  localparam int QUOTIENT_STEPS = WEIGHT_W;

  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    QUALITY  = 3'd1,
    DIVIDE   = 3'd2,
    LARGEST  = 3'd3,
    BALANCE  = 3'd4
  } state_t;

  state_t              state;
  logic [7:0]          magnitude [READS];
  logic [7:0]          quality_next [READS];
  logic [7:0]          quality [READS];     // 0 to 128
  logic [9:0]          quality_sum;         // up to 512
  logic [1:0]          read_index;
  logic [3:0]          step;
  logic [9:0]          remainder;
  logic [10:0]         trial;
  logic [7:0]          quotient;
  logic [8:0]          weight [READS];
  logic [1:0]          largest;
  logic [8:0]          weight_total;      // at most 256

  // QUALITIES
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      magnitude[r] = offsets[r*8+7] ? (8'd0 - offsets[r*8 +: 8]) : offsets[r*8 +: 8];
      if (!mask[r]) begin
        quality_next[r] = 8'd0;
      end else if (magnitude[r] > 8'd127) begin
        quality_next[r] = 8'd1;
      end else begin
        quality_next[r] = 8'd128 - magnitude[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      quality <= quality_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == QUALITY) begin
      quality_sum <= {2'd0, quality[0]} + {2'd0, quality[1]} + {2'd0, quality[2]} + {2'd0, quality[3]};
    end
  end

  // DIVIDE: quotient bits of 256 q / Q, the first remainder being q >> 1
  assign trial = {remainder, (step == 4'd0) ? quality[read_index][0] : 1'b0} - {1'b0, quality_sum};

  always_ff @(posedge clk) begin
    if (state == QUALITY || (state == DIVIDE && step == 4'(QUOTIENT_STEPS - 1))) begin
      remainder <= {3'd0, quality[(state == QUALITY) ? 2'd0 : read_index + 2'd1][7:1]};
      quotient <= 8'd0;
    end else if (state == DIVIDE) begin
      if (trial[10]) begin
        remainder <= {remainder[8:0], (step == 4'd0) ? quality[read_index][0] : 1'b0};
      end else begin
        remainder <= trial[9:0];
      end
      quotient <= {quotient[6:0], !trial[10]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE && step == 4'(QUOTIENT_STEPS - 1)) begin
      weight[read_index] <= {quotient[7:0], !trial[10]};
    end else if (state == BALANCE) begin
      weight[largest] <= weight[largest] + (9'd256 - weight_total);
    end
  end

  // LARGEST WEIGHT, LOWEST READ ON A TIE
  always_ff @(posedge clk) begin
    if (state == LARGEST) begin
      weight_total <= weight[0] + weight[1] + weight[2] + weight[3];
      if (weight[1] > weight[0] && weight[1] >= weight[2] && weight[1] >= weight[3]) begin
        largest <= 2'd1;
      end else if (weight[2] > weight[0] && weight[2] > weight[1] && weight[2] >= weight[3]) begin
        largest <= 2'd2;
      end else if (weight[3] > weight[0] && weight[3] > weight[1] && weight[3] > weight[2]) begin
        largest <= 2'd3;
      end else begin
        largest <= 2'd0;
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= QUALITY;
          end
        end
        QUALITY: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (step == 4'(QUOTIENT_STEPS - 1) && read_index == 2'(READS - 1)) begin
            state <= LARGEST;
          end
        end
        LARGEST: begin
          state <= BALANCE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state != DIVIDE) begin
      step <= 4'd0;
      read_index <= 2'd0;
    end else if (step == 4'(QUOTIENT_STEPS - 1)) begin
      step <= 4'd0;
      read_index <= read_index + 2'd1;
    end else begin
      step <= step + 4'd1;
    end
  end

  assign done = (state == BALANCE);

  always_comb begin
    for (int r = 0; r < READS; r++) begin
      weights[r*WEIGHT_W +: WEIGHT_W] = weight[r];
    end
  end

endmodule
