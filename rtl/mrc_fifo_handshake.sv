// Stop, clear and release sequence of one side of the capture FIFO.
module mrc_fifo_handshake (
  input  logic clk,
  input  logic reset_n,       // this side's reset, synchronous
  input  logic other_halt,    // the other side's flags, synchronized
  input  logic other_ready,
  output logic halt,          // stopped: the other side's pointer is ignored
  output logic ready,         // pointers cleared and reset over, or running
  output logic clear,         // hold this side's pointers at zero
  output logic running,
  output logic other_held     // waiting for the other side, which is still in reset
);

  typedef enum logic [2:0] {
    RUN     = 3'd0,
    STOP    = 3'd1,
    CLEARED = 3'd2,
    WAITING = 3'd3,
    SETTLE  = 3'd4
  } state_t;

  state_t state;
  state_t state_next;

  // SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (other_halt) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (other_halt) begin
          state_next = CLEARED;
        end
      end
      CLEARED: begin
        state_next = WAITING;
      end
      WAITING: begin
        if (other_ready) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (!other_halt) begin
          state_next = RUN;
        end else if (!other_ready) begin
          state_next = STOP;
        end
      end
      default: begin
        state_next = STOP;
      end
    endcase

    // Pointers already at zero stay there through a new reset, so the other side needs no second stop
    if (!reset_n) begin
      if (state == CLEARED || state == WAITING) begin
        state_next = CLEARED;
      end else if (state == STOP && other_halt) begin
        state_next = CLEARED;
      end else begin
        state_next = STOP;
      end
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    halt <= (state_next == STOP) || (state_next == CLEARED) || (state_next == WAITING);
    ready <= (state_next == WAITING) || (state_next == SETTLE) || (state_next == RUN);
  end

  // A side that powers up waiting, with no reset of its own, has passed no CLEARED
  assign clear = (state == CLEARED) || (state == WAITING);
  assign running = (state == RUN);
  assign other_held = (state == WAITING) && !other_ready;

endmodule
