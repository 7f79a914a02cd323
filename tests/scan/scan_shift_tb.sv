// Scan shift of a stitched netlist: a random pattern through every chain, back at its output after the traced length.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef PETREL_MRC
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN = 128;          // bits checked at each output
  localparam int LONGEST = 4096;
  localparam time PERIOD = 10ns;         // both clocks at 100 MHz in shift

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DUT
  // Functional inputs are held at 0; with scan_en high every scan flop takes SI.
`ifdef PETREL_MRC
  petrel_mrc dut (
    .clk(clk), .rst_n(1'b0), .ch_clk(clk), .ch_rst_n(1'b0),
    .ch_sample(24'd0), .ch_valid(1'b0), .ch_sector(4'd0),
    .s_axis_tdata(64'd0), .s_axis_tvalid(1'b0), .s_axis_tlast(1'b0), .s_axis_tready(),
    .m_axis_tdata(), .m_axis_tvalid(), .m_axis_tlast(), .m_axis_tready(1'b0),
    .det_data(), .det_valid(), .det_ready(1'b0),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  mrc_slice dut (
    .clk(clk), .rst_n(1'b0), .slice_id(3'd0),
    .bc_valid(1'b0), .bc_op(3'd0), .bc_slice(3'd0), .bc_bank(3'd0), .bc_addr(8'd0), .bc_data(64'd0),
    .rt_valid(1'b0), .rt_kind(2'd0), .rt_slice(3'd0), .rt_index(6'd0), .rt_data(17'd0),
    .res_valid(), .res_busy(), .res_mask(), .res_data(), .tap_valid(), .tap_data(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // CHAIN TABLE
  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][PATTERN];
  logic seen [CHAINS][LONGEST + PATTERN];

  task automatic read_table();
    string path;
    int handle, index, chain_length, chain_inverted, count;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL: no +chains=FILE");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "SCAN FAIL: cannot open %s", path);
    for (int i = 0; i < CHAINS; i++) length[i] = -1;
    count = 0;
    while ($fscanf(handle, "%d %d %d\n", index, chain_length, chain_inverted) == 3) begin
      if (index < 0 || index >= CHAINS || chain_length < 1 || chain_length > LONGEST)
        $fatal(1, "SCAN FAIL: bad line in %s: chain %0d length %0d", path, index, chain_length);
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
      count++;
    end
    if (!$feof(handle)) $fatal(1, "SCAN FAIL: unparsed line in %s after %0d chains", path, count);
    $fclose(handle);
    for (int i = 0; i < CHAINS; i++)
      if (length[i] < 0) $fatal(1, "SCAN FAIL: chain %0d is not in %s", i, path);
  endtask

  // Chains whose pattern, inverted or not, stands whole at this output, and after how many cycles
  function automatic string found_after(int chain, int last);
    string text = "";
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 0; delay + PATTERN <= last + 1; delay++) begin
        bit same = 1, opposite = 1;
        for (int bit_index = 0; bit_index < PATTERN && (same || opposite); bit_index++) begin
          if (seen[chain][delay + bit_index] !== pattern[source][bit_index]) same = 0;
          if (seen[chain][delay + bit_index] !== !pattern[source][bit_index]) opposite = 0;
        end
        if (same || opposite)
          text = {text, $sformatf(" chain %0d's after %0d %s", source, delay, same ? "true" : "inverted")};
      end
    end
    return text == "" ? " none" : text;
  endfunction

  // SHIFT
  // Bit b enters before rising edge b + 1, so it is at the output after edge b + length.
  initial begin
    int cycles, longest, failed;
    read_table();
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = length[i] > longest ? length[i] : longest;
      for (int b = 0; b < PATTERN; b++) pattern[i][b] = 1'($urandom);
    end
    cycles = longest + PATTERN;

    for (int i = 0; i < CHAINS; i++) scan_in[i] = pattern[i][0];
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][edge_count] = scan_out[i];
        scan_in[i] = edge_count < PATTERN ? pattern[i][edge_count] : 1'($urandom);
      end
    end

    // CHECK
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      automatic int wrong = 0, first_wrong = -1;
      for (int b = 0; b < PATTERN; b++)
        if (seen[i][b + length[i]] !== (pattern[i][b] ^ inverted[i])) begin
          wrong++;
          if (first_wrong < 0) first_wrong = b;
        end
      if (wrong == 0) begin
        $display("chain %2d: %0d of %0d bits back after %0d cycles, %s", i, PATTERN, PATTERN, length[i],
                 inverted[i] ? "inverted" : "true");
      end else begin
        failed++;
        $display("chain %2d: FAIL %0d of %0d bits wrong after %0d cycles, first bit %0d gave %b; patterns found at this output:%s",
                 i, wrong, PATTERN, length[i], first_wrong, seen[i][first_wrong + length[i]], found_after(i, cycles));
      end
    end
    if (failed > 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS: %0d chains, %0d to %0d cycles", CHAINS, length.min()[0], longest);
    $finish;
  end

endmodule
