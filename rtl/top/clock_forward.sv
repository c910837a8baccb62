// Output clock forward

module clock_forward (
  input  logic clk,
  output logic clk_out
);

  // match the clock-to-output delay of the output data flops
  sg13g2_dlygate4sd2_1 u_cell (
    .A(clk),
    .X(clk_out)
  );

endmodule
