// Design revision byte, one metal-programmable tie cell pair per bit.
module mrc_revision (output logic [7:0] revision);

  // Major in 7:4 and minor in 3:0, from the design file's defines. There is no default, so a
  // design file without MRC_REVISION stops the build.
  localparam logic [7:0] REVISION = `MRC_REVISION;

  logic [7:0] high;
  logic [7:0] low;

  // A metal-only release changes a bit by moving its net to the other cell of the pair, so both
  // cells stay in every bit and keep their names.
  for (genvar b = 0; b < 8; b++) begin : cells
    (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high[b]));
    (* keep *) TIELOx1_ASAP7_75t_R u_low (.L(low[b]));

    assign revision[b] = REVISION[b] ? high[b] : low[b];
  end

endmodule
