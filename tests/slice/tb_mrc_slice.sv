// Slice testbench: plays a cycle script on the slice inputs and logs the slice outputs.
module tb_mrc_slice;
  import mrc_pkg::*;

  logic                       clk;
  logic                       rst_n;
  logic [2:0]                 slice_id;
  logic                       bc_valid;
  logic [2:0]                 bc_op;
  logic [2:0]                 bc_slice;
  logic [2:0]                 bc_bank;
  logic [7:0]                 bc_addr;
  logic [63:0]                bc_data;
  logic                       rt_valid;
  logic [1:0]                 rt_kind;
  logic [2:0]                 rt_slice;
  logic [5:0]                 rt_index;
  logic [16:0]                rt_data;
  logic                       res_valid;
  logic                       res_busy;
  logic [POSITIONS-1:0]       res_mask;
  logic [8*POSITIONS-1:0]     res_data;
  logic                       tap_valid;
  logic [13:0]                tap_data;
  logic [3:0]                 scan_out;

  string                      script_name;
  string                      log_name;
  int                         script;
  int                         log_file;
  int                         fields;
  int                         cycle;
  logic [31:0]                line_rst_n;
  logic [31:0]                line_slice_id;
  logic [31:0]                line_bc_valid;
  logic [31:0]                line_bc_op;
  logic [31:0]                line_bc_slice;
  logic [31:0]                line_bc_bank;
  logic [31:0]                line_bc_addr;
  logic [63:0]                line_bc_data;
  logic [31:0]                line_rt_valid;
  logic [31:0]                line_rt_kind;
  logic [31:0]                line_rt_slice;
  logic [31:0]                line_rt_index;
  logic [31:0]                line_rt_data;

  mrc_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .slice_id  (slice_id),
    .bc_valid  (bc_valid),
    .bc_op     (bc_op),
    .bc_slice  (bc_slice),
    .bc_bank   (bc_bank),
    .bc_addr   (bc_addr),
    .bc_data   (bc_data),
    .rt_valid  (rt_valid),
    .rt_kind   (rt_kind),
    .rt_slice  (rt_slice),
    .rt_index  (rt_index),
    .rt_data   (rt_data),
    .res_valid (res_valid),
    .res_busy  (res_busy),
    .res_mask  (res_mask),
    .res_data  (res_data),
    .tap_valid (tap_valid),
    .tap_data  (tap_data),
    .scan_en   (1'b0),
    .scan_in   (4'b0),
    .scan_out  (scan_out)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  // SCRIPT
  // Each script line holds the inputs of one cycle. They change on the falling edge, where
  // the outputs of the cycle are also logged.
  initial begin
    if (!$value$plusargs("script=%s", script_name)) begin
      $fatal(1, "no +script");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "no +log");
    end
    script = $fopen(script_name, "r");
    log_file = $fopen(log_name, "w");
    if (script == 0 || log_file == 0) begin
      $fatal(1, "cannot open %s or %s", script_name, log_name);
    end
    rst_n = 1'b0;
    slice_id = '0;
    bc_valid = 1'b0;
    bc_op = '0;
    bc_slice = '0;
    bc_bank = '0;
    bc_addr = '0;
    bc_data = '0;
    rt_valid = 1'b0;
    rt_kind = '0;
    rt_slice = '0;
    rt_index = '0;
    rt_data = '0;
    cycle = 0;
    while (!$feof(script)) begin
      @(negedge clk);
      $fwrite(log_file, "%0d %0h %0h %0h %0h %0h %0h\n", cycle, res_valid, res_busy, res_mask, res_data, tap_valid, tap_data);
      fields = $fscanf(script, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", line_rst_n, line_slice_id, line_bc_valid, line_bc_op, line_bc_slice, line_bc_bank, line_bc_addr, line_bc_data, line_rt_valid, line_rt_kind, line_rt_slice, line_rt_index, line_rt_data);
      if (fields != 13) begin
        break;
      end
      rst_n = line_rst_n[0];
      slice_id = line_slice_id[2:0];
      bc_valid = line_bc_valid[0];
      bc_op = line_bc_op[2:0];
      bc_slice = line_bc_slice[2:0];
      bc_bank = line_bc_bank[2:0];
      bc_addr = line_bc_addr[7:0];
      bc_data = line_bc_data;
      rt_valid = line_rt_valid[0];
      rt_kind = line_rt_kind[1:0];
      rt_slice = line_rt_slice[2:0];
      rt_index = line_rt_index[5:0];
      rt_data = line_rt_data[16:0];
      cycle++;
    end
    $fclose(log_file);
    $display("tb_mrc_slice: %0d cycles", cycle);
    $finish;
  end

  // scan_out is tied low in the slice
  always @(negedge clk) begin
    if (scan_out !== 4'b0) begin
      $error("scan_out not zero");
    end
  end

endmodule
