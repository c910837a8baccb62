// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  // assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // bypass in test mode so scan controls the reset directly
  test_mux u_bypass (
    .func_in(released),
    .test_in(rst_n),
    .select_test(test_mode),
    .out(rst_n_out)
  );

endmodule
