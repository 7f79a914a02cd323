// Two-word input buffer for s_axis with a registered ready.
module mrc_input_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        fifo_running,    // capture FIFO handshake over
  input  logic        channel_held,    // or the FIFO waits for a channel side in reset

  // STREAM IN
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_valid,
  input  logic        in_enable,       // the gated ready seen on the port
  output logic        in_ready,

  // HEAD WORD
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  input  logic        head_pop
);

  localparam int OPEN_DELAY = 12;      // the reset's way through the nine hops, with margin

  logic [63:0] data [2];
  logic        last [2];
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [1:0]  count_pushed;
  logic [1:0]  count_kept;
  logic        write_pointer;
  logic        read_pointer;
  logic        push;
  logic        open;
  logic [3:0]  open_count;

  // OPENING AFTER RESET
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_count <= 4'(OPEN_DELAY);
    end else if (open_count != 4'd0) begin
      open_count <= open_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open <= 1'b0;
    end else if (open_count == 4'd0 && (fifo_running || channel_held)) begin
      open <= 1'b1;
    end
  end

  // STORAGE
  // Both next counts are formed from the count alone, and s_axis_tvalid only selects between them,
  // so no adder sits behind the port and the top's timing model keeps the port's arc.
  assign push = in_valid && in_enable;
  assign count_pushed = count + 2'd1 - {1'b0, head_pop};
  assign count_kept = count - {1'b0, head_pop};
  assign count_next = push ? count_pushed : count_kept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= open && (count_next != 2'd2);
    end
  end

  // A free slot takes the port's word in every cycle, so tvalid reaches only the pointers
  always_ff @(posedge clk) begin
    if (count != 2'd2) begin
      data[write_pointer] <= in_data;
      last[write_pointer] <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (head_pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_data = data[read_pointer];
  assign head_last = last[read_pointer];

endmodule
