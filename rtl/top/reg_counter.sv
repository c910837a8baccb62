// Saturating event counter

module reg_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        increment,
  input  logic        clear,
  output logic [31:0] count
);

  logic gated_clk;
  logic saturated;

  assign saturated = &count;

  // clock the counter only when it changes, which also stops it at the top
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clear | (increment & ~saturated)),
    .test_enable(test_mode),
    .gclk(gated_clk)
  );

  // count, and count the event that meets a clear
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else if (clear) begin
      count <= {31'd0, increment};
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
