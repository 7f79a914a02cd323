// One 256 x 64 single-port SRAM bank of a slice, clocked only for an access.
module mrc_bank (
  input  logic        clk,
  input  logic        enable,       // ce_in, low whenever the bank is idle
  input  logic        test_enable,  // scan_en
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data     // valid the cycle after a read, held until the next access
);

  logic bank_clk;

  // The gate passes exactly the edges at which ce_in is sampled high, so an idle cycle draws no
  // clock energy in the macro and an access is unchanged.
  mrc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (bank_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
