// Revision field of the chip identifier, set by tie cells
//
// Each bit has a tie-high and a tie-low cell beside it, both kept through
// synthesis and layout, and reads the one of its value. A later revision can
// then change a bit by moving its readers from one cell to the other, in
// metal alone.

module revision_ties #(
  parameter logic [7:0] VALUE = 8'd0
) (
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic one;
    logic zero;

    (* keep *) sg13g2_tiehi u_one (
      .L_HI(one)
    );

    (* keep *) sg13g2_tielo u_zero (
      .L_LO(zero)
    );

    assign revision[i] = VALUE[i] ? one : zero;
  end

endmodule
