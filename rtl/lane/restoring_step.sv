// Restoring division step

module restoring_step #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] remainder,
  input  logic [WIDTH-1:0] divisor,
  output logic [WIDTH-1:0] remainder_next,
  output logic             quotient_bit
);

  logic [WIDTH:0] shifted;
  logic [WIDTH:0] difference;

  assign shifted = {remainder, 1'b0};
  assign difference = shifted - {1'b0, divisor};

  // Keep the difference when no borrow occurred
  assign quotient_bit = ~difference[WIDTH];
  assign remainder_next = quotient_bit ? difference[WIDTH-1:0] : shifted[WIDTH-1:0];

endmodule
