// Test-mode signal multiplexer

module test_mux (
  input  logic func_in,
  input  logic test_in,
  input  logic select_test,
  output logic out
);

  sg13g2_mux2_1 u_cell (
    .A0(func_in),
    .A1(test_in),
    .S(select_test),
    .X(out)
  );

endmodule
