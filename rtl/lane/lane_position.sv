// Lane position and depth

module lane_position #(
  parameter int GRID_BITS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        accept,
  input  logic [79:0] event_data,
  input  logic [15:0] event_stamp,
  input  logic        event_epoch,
  output logic        valid_s4,
  output logic [GRID_BITS-1:0] x_s4,
  output logic [GRID_BITS-1:0] y_s4,
  output logic [5:0]  ratio_s4,
  output logic [14:0] total_s4,
  output logic [19:0] time_s4,
  output logic [15:0] stamp_s4,
  output logic        epoch_s4,
  output logic        busy
);

  logic [11:0] sum_a;
  logic [11:0] sum_b;
  logic [11:0] sum_c;
  logic [11:0] sum_d;
  logic [11:0] back;
  logic [12:0] sum_ab;
  logic [12:0] sum_cd;
  logic [12:0] sum_bc;
  logic [13:0] front;
  logic [14:0] total;

  logic        valid_s1;
  logic        valid_s2;
  logic        valid_s3;
  logic [13:0] front_s1;
  logic [14:0] total_s1;
  logic [12:0] numerator_x_s1;
  logic [12:0] numerator_y_s1;
  logic        saturate_x_s1;
  logic        saturate_y_s1;
  logic        saturate_ratio_s1;
  logic [19:0] time_s1;
  logic [15:0] stamp_s1;
  logic        epoch_s1;

  logic [13:0] front_s2;
  logic [14:0] total_s2;
  logic [13:0] remainder_x_s2;
  logic [13:0] remainder_y_s2;
  logic [14:0] remainder_ratio_s2;
  logic [1:0]  quotient_x_s2;
  logic [1:0]  quotient_y_s2;
  logic [1:0]  quotient_ratio_s2;
  logic        saturate_x_s2;
  logic        saturate_y_s2;
  logic        saturate_ratio_s2;
  logic [19:0] time_s2;
  logic [15:0] stamp_s2;
  logic        epoch_s2;

  logic [13:0] front_s3;
  logic [14:0] total_s3;
  logic [13:0] remainder_x_s3;
  logic [13:0] remainder_y_s3;
  logic [14:0] remainder_ratio_s3;
  logic [3:0]  quotient_x_s3;
  logic [3:0]  quotient_y_s3;
  logic [3:0]  quotient_ratio_s3;
  logic        saturate_x_s3;
  logic        saturate_y_s3;
  logic        saturate_ratio_s3;
  logic [19:0] time_s3;
  logic [15:0] stamp_s3;
  logic        epoch_s3;

  logic        clk_s1;
  logic        clk_s2;
  logic        clk_s3;
  logic        clk_s4;

  // Valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
    end else begin
      valid_s1 <= accept;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
    end
  end

  assign busy = valid_s1 | valid_s2 | valid_s3 | valid_s4;

  // Cycle 1: sums and numerators
  assign sum_a = event_data[79:68];
  assign sum_b = event_data[67:56];
  assign sum_c = event_data[55:44];
  assign sum_d = event_data[43:32];
  assign back = event_data[31:20];

  assign sum_ab = sum_a + sum_b;
  assign sum_cd = sum_c + sum_d;
  assign sum_bc = sum_b + sum_c;
  assign front = sum_ab + sum_cd;
  assign total = {1'b0, front} + {3'd0, back};

  clock_gate u_gate_s1 (
    .clk(clk),
    .enable(accept),
    .test_enable(test_mode),
    .gclk(clk_s1)
  );

  // Quotients saturate exactly when the numerator equals the divisor
  always_ff @(posedge clk_s1) begin
    front_s1 <= front;
    total_s1 <= total;
    numerator_x_s1 <= sum_bc;
    numerator_y_s1 <= sum_cd;
    saturate_x_s1 <= (sum_a == 12'd0) & (sum_d == 12'd0);
    saturate_y_s1 <= (sum_a == 12'd0) & (sum_b == 12'd0);
    saturate_ratio_s1 <= back == 12'd0;
    time_s1 <= event_data[19:0];
    stamp_s1 <= event_stamp;
    epoch_s1 <= event_epoch;
  end

  // Cycle 2: two leading quotient bits of each divider
  logic [13:0] step_x2_remainder;
  logic [13:0] step_x3_remainder;
  logic [13:0] step_y2_remainder;
  logic [13:0] step_y3_remainder;
  logic [14:0] step_q2_remainder;
  logic [14:0] step_q3_remainder;
  logic [1:0]  step_x2_bits;
  logic [1:0]  step_y2_bits;
  logic [1:0]  step_q2_bits;

  restoring_step #(.WIDTH(14)) u_x4 (
    .remainder({1'b0, numerator_x_s1}),
    .divisor(front_s1),
    .remainder_next(step_x2_remainder),
    .quotient_bit(step_x2_bits[1])
  );

  restoring_step #(.WIDTH(14)) u_x3 (
    .remainder(step_x2_remainder),
    .divisor(front_s1),
    .remainder_next(step_x3_remainder),
    .quotient_bit(step_x2_bits[0])
  );

  restoring_step #(.WIDTH(14)) u_y4 (
    .remainder({1'b0, numerator_y_s1}),
    .divisor(front_s1),
    .remainder_next(step_y2_remainder),
    .quotient_bit(step_y2_bits[1])
  );

  restoring_step #(.WIDTH(14)) u_y3 (
    .remainder(step_y2_remainder),
    .divisor(front_s1),
    .remainder_next(step_y3_remainder),
    .quotient_bit(step_y2_bits[0])
  );

  restoring_step #(.WIDTH(15)) u_q5 (
    .remainder({1'b0, front_s1}),
    .divisor(total_s1),
    .remainder_next(step_q2_remainder),
    .quotient_bit(step_q2_bits[1])
  );

  restoring_step #(.WIDTH(15)) u_q4 (
    .remainder(step_q2_remainder),
    .divisor(total_s1),
    .remainder_next(step_q3_remainder),
    .quotient_bit(step_q2_bits[0])
  );

  clock_gate u_gate_s2 (
    .clk(clk),
    .enable(valid_s1),
    .test_enable(test_mode),
    .gclk(clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    front_s2 <= front_s1;
    total_s2 <= total_s1;
    remainder_x_s2 <= step_x3_remainder;
    remainder_y_s2 <= step_y3_remainder;
    remainder_ratio_s2 <= step_q3_remainder;
    quotient_x_s2 <= step_x2_bits;
    quotient_y_s2 <= step_y2_bits;
    quotient_ratio_s2 <= step_q2_bits;
    saturate_x_s2 <= saturate_x_s1;
    saturate_y_s2 <= saturate_y_s1;
    saturate_ratio_s2 <= saturate_ratio_s1;
    time_s2 <= time_s1;
    stamp_s2 <= stamp_s1;
    epoch_s2 <= epoch_s1;
  end

  // Cycle 3: next two quotient bits
  logic [13:0] step_x1_remainder;
  logic [13:0] step_x0_remainder;
  logic [13:0] step_y1_remainder;
  logic [13:0] step_y0_remainder;
  logic [14:0] step_q1_remainder;
  logic [14:0] step_q0_remainder;
  logic [1:0]  step_x3_bits;
  logic [1:0]  step_y3_bits;
  logic [1:0]  step_q3_bits;

  restoring_step #(.WIDTH(14)) u_x2 (
    .remainder(remainder_x_s2),
    .divisor(front_s2),
    .remainder_next(step_x1_remainder),
    .quotient_bit(step_x3_bits[1])
  );

  restoring_step #(.WIDTH(14)) u_x1 (
    .remainder(step_x1_remainder),
    .divisor(front_s2),
    .remainder_next(step_x0_remainder),
    .quotient_bit(step_x3_bits[0])
  );

  restoring_step #(.WIDTH(14)) u_y2 (
    .remainder(remainder_y_s2),
    .divisor(front_s2),
    .remainder_next(step_y1_remainder),
    .quotient_bit(step_y3_bits[1])
  );

  restoring_step #(.WIDTH(14)) u_y1 (
    .remainder(step_y1_remainder),
    .divisor(front_s2),
    .remainder_next(step_y0_remainder),
    .quotient_bit(step_y3_bits[0])
  );

  restoring_step #(.WIDTH(15)) u_q3 (
    .remainder(remainder_ratio_s2),
    .divisor(total_s2),
    .remainder_next(step_q1_remainder),
    .quotient_bit(step_q3_bits[1])
  );

  restoring_step #(.WIDTH(15)) u_q2 (
    .remainder(step_q1_remainder),
    .divisor(total_s2),
    .remainder_next(step_q0_remainder),
    .quotient_bit(step_q3_bits[0])
  );

  clock_gate u_gate_s3 (
    .clk(clk),
    .enable(valid_s2),
    .test_enable(test_mode),
    .gclk(clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    front_s3 <= front_s2;
    total_s3 <= total_s2;
    remainder_x_s3 <= step_x0_remainder;
    remainder_y_s3 <= step_y0_remainder;
    remainder_ratio_s3 <= step_q0_remainder;
    quotient_x_s3 <= {quotient_x_s2, step_x3_bits};
    quotient_y_s3 <= {quotient_y_s2, step_y3_bits};
    quotient_ratio_s3 <= {quotient_ratio_s2, step_q3_bits};
    saturate_x_s3 <= saturate_x_s2;
    saturate_y_s3 <= saturate_y_s2;
    saturate_ratio_s3 <= saturate_ratio_s2;
    time_s3 <= time_s2;
    stamp_s3 <= stamp_s2;
    epoch_s3 <= epoch_s2;
  end

  // Cycle 4: last quotient bits and saturation
  logic [14:0]          last_q_remainder;
  logic [GRID_BITS-5:0] last_x_bits;
  logic [GRID_BITS-5:0] last_y_bits;
  logic [1:0]           last_q_bits;

  // A six-bit position takes one more step here, as the ratio does
  if (GRID_BITS == 6) begin : g_last
    logic [13:0] last_x_remainder;
    logic [13:0] last_y_remainder;

    restoring_step #(.WIDTH(14)) u_x_last (
      .remainder(remainder_x_s3),
      .divisor(front_s3),
      .remainder_next(last_x_remainder),
      .quotient_bit(last_x_bits[1])
    );

    restoring_step #(.WIDTH(14)) u_y_last (
      .remainder(remainder_y_s3),
      .divisor(front_s3),
      .remainder_next(last_y_remainder),
      .quotient_bit(last_y_bits[1])
    );

    assign last_x_bits[0] = {last_x_remainder, 1'b0} >= {1'b0, front_s3};
    assign last_y_bits[0] = {last_y_remainder, 1'b0} >= {1'b0, front_s3};
  end else begin : g_last
    assign last_x_bits[0] = {remainder_x_s3, 1'b0} >= {1'b0, front_s3};
    assign last_y_bits[0] = {remainder_y_s3, 1'b0} >= {1'b0, front_s3};
  end

  restoring_step #(.WIDTH(15)) u_q1 (
    .remainder(remainder_ratio_s3),
    .divisor(total_s3),
    .remainder_next(last_q_remainder),
    .quotient_bit(last_q_bits[1])
  );

  assign last_q_bits[0] = {last_q_remainder, 1'b0} >= {1'b0, total_s3};

  clock_gate u_gate_s4 (
    .clk(clk),
    .enable(valid_s3),
    .test_enable(test_mode),
    .gclk(clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    x_s4 <= saturate_x_s3 ? {GRID_BITS{1'b1}} : {quotient_x_s3, last_x_bits};
    y_s4 <= saturate_y_s3 ? {GRID_BITS{1'b1}} : {quotient_y_s3, last_y_bits};
    ratio_s4 <= saturate_ratio_s3 ? 6'd63 : {quotient_ratio_s3, last_q_bits};
    total_s4 <= total_s3;
    time_s4 <= time_s3;
    stamp_s4 <= stamp_s3;
    epoch_s4 <= epoch_s3;
  end

endmodule
