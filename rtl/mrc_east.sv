// East end: tap averages, pass done, output credits, gather FIFO and the detector stream.
module mrc_east
  import mrc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // BROADCAST FROM CHANNEL 8
  input  logic                  bc_valid,
  input  logic [2:0]            bc_op,
  input  logic                  bc_flag,          // data bit 0: final pass, or tap read of all slices

  // RESULTS FROM CHANNEL 8
  input  logic                  res_valid,
  input  logic                  res_kind,
  input  logic                  res_busy,
  input  logic [POSITIONS-1:0]  res_mask,
  input  logic [RES_DATA_W-1:0] res_data,

  // RETURN INTO CHANNEL 8
  output logic                  rt_valid,
  output logic [1:0]            rt_kind,
  output logic [2:0]            rt_slice,
  output logic [5:0]            rt_index,
  output logic [TAP_SUM_W-1:0]  rt_data,

  // DETECTOR
  output logic [31:0]           det_data,
  output logic                  det_valid,
  input  logic                  det_ready
);

  // Slice 0's round trip: eight return hops and its input register, the result latency, eight result hops
  localparam int ROUND_TRIP = 2 * SLICES + 1 + RESULT_LATENCY;
  localparam int DEPTH = ROUND_TRIP + 2;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int BEATS = SECTOR_POSITIONS / 4;
  localparam int ENTRY_W = 3 + RES_DATA_W;

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    WAIT_RISE = 2'd1,
    WAIT_FALL = 2'd2
  } adapt_t;

  adapt_t                 adapt_state;
  logic                   average;
  logic                   tap_beat;
  logic [TAP_SUM_W-1:0]   tap_sum;
  logic [TAP_SUM_W-1:0]   tap_average;
  logic                   done;

  logic                   credit_active;
  logic [2:0]             credit_slice;
  logic [10:0]            credit_group;
  logic [1:0]             credit_gap;
  logic                   credit_issue;
  logic [POINTER_W:0]     reserved;         // entries held or in flight

  logic [ENTRY_W-1:0]     fifo [DEPTH];
  logic [POINTER_W-1:0]   write_pointer;
  logic [POINTER_W-1:0]   read_pointer;
  logic [POINTER_W:0]     fifo_count;
  logic                   fifo_write;
  logic                   fifo_read;
  logic [2:0]             beat_count;
  logic                   head_valid;
  logic [ENTRY_W-1:0]     head;
  logic                   beat_pop;

  logic                   det_sent;
  logic [13:0]            beats_left;
  logic                   final_pass;

  // PASS STARTS AND TAP READS SEEN PASSING
  always_ff @(posedge clk) begin
    if (bc_valid && bc_op == BC_TAP_READ) begin
      average <= bc_flag;
    end
  end

  // TAP SUMS TO TAP LOADS OR TAP VALUES
  assign tap_beat = res_valid && (res_kind == RES_TAP_SUM);
  assign tap_sum = res_data[TAP_SUM_W-1:0];
  assign tap_average = $signed(tap_sum + TAP_SUM_W'(4)) >>> 3;

  // ADAPTATION DONE WHEN BUSY FALLS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      adapt_state <= IDLE;
    end else begin
      case (adapt_state)
        IDLE: begin
          if (bc_valid && bc_op == BC_PASS_START && !bc_flag) begin
            adapt_state <= WAIT_RISE;
          end
        end
        WAIT_RISE: begin
          if (res_busy) begin
            adapt_state <= WAIT_FALL;
          end
        end
        WAIT_FALL: begin
          if (!res_busy) begin
            adapt_state <= IDLE;
          end
        end
        default: begin
          adapt_state <= IDLE;
        end
      endcase
    end
  end

  // FINAL PASS DONE AFTER THE LAST SAMPLE HAS LEFT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      final_pass <= 1'b0;
    end else if (bc_valid && bc_op == BC_PASS_START && bc_flag) begin
      final_pass <= 1'b1;
    end else if (det_sent && beats_left == 14'd1) begin
      final_pass <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bc_valid && bc_op == BC_PASS_START) begin
      beats_left <= 14'(BEATS);
    end else if (det_sent) begin
      beats_left <= beats_left - 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= (adapt_state == WAIT_FALL && !res_busy) || (final_pass && det_sent && beats_left == 14'd1);
    end
  end

  // CREDITS: G per slice in slice order, two idle cycles at each change
  assign credit_issue = credit_active && (credit_gap == 2'd0) && (reserved < (POINTER_W+1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_active <= 1'b0;
    end else if (bc_valid && bc_op == BC_PASS_START && bc_flag) begin
      credit_active <= 1'b1;
    end else if (credit_issue && credit_slice == 3'(SLICES - 1) && credit_group == 11'(GROUPS - 1)) begin
      credit_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bc_valid && bc_op == BC_PASS_START) begin
      credit_slice <= 3'd0;
      credit_group <= 11'd0;
      credit_gap <= 2'd0;
    end else if (credit_issue && credit_group == 11'(GROUPS - 1)) begin
      credit_slice <= credit_slice + 3'd1;
      credit_group <= 11'd0;
      credit_gap <= 2'd2;
    end else if (credit_issue) begin
      credit_group <= credit_group + 11'd1;
    end else if (credit_gap != 2'd0) begin
      credit_gap <= credit_gap - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {{POINTER_W{1'b0}}, credit_issue} - {{POINTER_W{1'b0}}, fifo_read};
    end
  end

  // RETURN BUS
  always_comb begin
    rt_valid = 1'b0;
    rt_kind = RT_CREDIT;
    rt_slice = credit_slice;
    rt_index = res_data[TAP_SUM_W +: 6];
    rt_data = tap_sum;
    if (tap_beat) begin
      rt_valid = 1'b1;
      rt_kind = average ? RT_TAP_LOAD : RT_TAP_VALUE;
      rt_data = average ? tap_average : tap_sum;
    end else if (done) begin
      rt_valid = 1'b1;
      rt_kind = RT_DONE;
    end else if (credit_issue) begin
      rt_valid = 1'b1;
    end
  end

  // GATHER FIFO
  always_comb begin
    beat_count = 3'd0;
    for (int lane = 0; lane < POSITIONS; lane++) begin
      beat_count = beat_count + {2'd0, res_mask[lane]};
    end
  end

  assign fifo_write = res_valid && (res_kind == RES_RESULT);

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo[write_pointer] <= {beat_count, res_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (fifo_read) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + {{POINTER_W{1'b0}}, fifo_write} - {{POINTER_W{1'b0}}, fifo_read};
    end
  end

  // An output register after the FIFO keeps the array's read mux out of the converter's pop decision
  assign fifo_read = (fifo_count != '0) && (!head_valid || beat_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else if (fifo_read) begin
      head_valid <= 1'b1;
    end else if (beat_pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      head <= fifo[read_pointer];
    end
  end

  mrc_width_converter u_width_converter (
    .clk        (clk),
    .reset_n    (reset_n),
    .beat_valid (head_valid),
    .beat_count (head[ENTRY_W-1 -: 3]),
    .beat_data  (head[RES_DATA_W-1:0]),
    .beat_pop   (beat_pop),
    .det_data   (det_data),
    .det_valid  (det_valid),
    .det_ready  (det_ready),
    .det_sent   (det_sent)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(fifo_write && fifo_count == (POINTER_W+1)'(DEPTH) && !fifo_read))
        else $error("gather FIFO overflow");
      if (fifo_write) begin
        assert (res_mask != '0 && ((res_mask & (res_mask + 1'b1)) == '0))
          else $error("lane mask not a prefix");
      end
    end
  end

endmodule
