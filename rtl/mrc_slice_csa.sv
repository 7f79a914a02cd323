// Carry-save adder tree that reduces a set of rows to a few rows of the same sum.
module mrc_slice_csa #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  // Rows left after a number of levels: each full adder level turns three rows into two.
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUT_ROWS) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LAST = rows_after(LEVELS);

  // LEVELS
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_input
      assign row = rows;
    end else begin : g_reduce
      localparam int ABOVE = rows_after(level - 1);
      localparam int ADDERS = ABOVE / 3;

      for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;       // the carry out of the top bit is dropped
        assign a = g_level[level-1].row[3*adder];
        assign b = g_level[level-1].row[3*adder+1];
        assign c = g_level[level-1].row[3*adder+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign row[2*adder] = a ^ b ^ c;
        assign row[2*adder+1] = {majority, 1'b0};
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
        assign row[2*ADDERS+rest] = g_level[level-1].row[3*ADDERS+rest];
      end
    end
  end

  // OUTPUT
  for (genvar index = 0; index < OUT_ROWS; index++) begin : g_output
    if (index < LAST) begin : g_row
      assign reduced[index] = g_level[LEVELS].row[index];
    end else begin : g_zero
      assign reduced[index] = '0;
    end
  end

endmodule
