// Lane energy, time and depth corrections

module lane_correct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        valid_s8,
  input  logic [5:0]  ratio_s8,
  input  logic [14:0] total_s8,
  input  logic [19:0] time_s8,
  input  logic [15:0] stamp_s8,
  input  logic        epoch_s8,
  input  logic [7:0]  index_s8,
  input  logic [47:0] cal_word,
  input  logic [1:0]  module_number,
  input  logic [9:0]  energy_low,
  input  logic [9:0]  energy_high,
  output logic        valid_s11,
  output logic [58:0] word_s11,
  output logic        energy_reject,
  output logic        busy
);

  logic [15:0] gain;
  logic [13:0] offset;
  logic [5:0]  threshold_0;
  logic [5:0]  threshold_1;
  logic [5:0]  threshold_2;
  logic [1:0]  layer;

  logic        valid_s9;
  logic        valid_s10;
  logic [14:0] product_low_s9;
  logic [22:0] product_high_s9;
  logic [19:0] time_s9;
  logic [1:0]  layer_s9;
  logic [7:0]  index_s9;
  logic [15:0] stamp_s9;
  logic        epoch_s9;

  logic [14:0] product_top;
  logic [9:0]  energy;
  logic [9:0]  energy_s10;
  logic [19:0] time_s10;
  logic [1:0]  layer_s10;
  logic [7:0]  index_s10;
  logic [15:0] stamp_s10;
  logic        epoch_s10;

  logic        in_window;

  logic        clk_s9;
  logic        clk_s10;
  logic        clk_s11;

  // Valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s9 <= 1'b0;
      valid_s10 <= 1'b0;
      valid_s11 <= 1'b0;
    end else begin
      valid_s9 <= valid_s8;
      valid_s10 <= valid_s9;
      valid_s11 <= valid_s10 & in_window;
    end
  end

  assign busy = valid_s9 | valid_s10 | valid_s11;

  // Cycle 9: partial products, time offset and depth layer
  // Bits 7:0 of the low product meet no other term, so only its bits 22:8 are kept
  assign gain = cal_word[47:32];
  assign offset = cal_word[31:18];
  assign threshold_0 = cal_word[17:12];
  assign threshold_1 = cal_word[11:6];
  assign threshold_2 = cal_word[5:0];

  assign layer = 2'(ratio_s8 >= threshold_0) + 2'(ratio_s8 >= threshold_1) + 2'(ratio_s8 >= threshold_2);

  clock_gate u_gate_s9 (
    .clk(clk),
    .enable(valid_s8),
    .test_enable(test_mode),
    .gclk(clk_s9)
  );

  always_ff @(posedge clk_s9) begin
    product_low_s9 <= 15'(({8'd0, total_s8} * {15'd0, gain[7:0]}) >> 8);
    product_high_s9 <= total_s8 * gain[15:8];
    time_s9 <= time_s8 + {{6{offset[13]}}, offset};
    layer_s9 <= layer;
    index_s9 <= index_s8;
    stamp_s9 <= stamp_s8;
    epoch_s9 <= epoch_s8;
  end

  // Cycle 10: product bits 30:16, energy saturated to 1023
  assign product_top = 15'((product_high_s9 + {8'd0, product_low_s9}) >> 8);
  assign energy = (product_top[14:10] != 5'd0) ? 10'd1023 : product_top[9:0];

  clock_gate u_gate_s10 (
    .clk(clk),
    .enable(valid_s9),
    .test_enable(test_mode),
    .gclk(clk_s10)
  );

  always_ff @(posedge clk_s10) begin
    energy_s10 <= energy;
    time_s10 <= time_s9;
    layer_s10 <= layer_s9;
    index_s10 <= index_s9;
    stamp_s10 <= stamp_s9;
    epoch_s10 <= epoch_s9;
  end

  // Cycle 11: energy window and single assembly
  assign in_window = (energy_s10 >= energy_low) & (energy_s10 <= energy_high);
  assign energy_reject = valid_s10 & ~in_window;

  clock_gate u_gate_s11 (
    .clk(clk),
    .enable(valid_s10 & in_window),
    .test_enable(test_mode),
    .gclk(clk_s11)
  );

  always_ff @(posedge clk_s11) begin
    word_s11 <= {epoch_s10, stamp_s10, time_s10, energy_s10, index_s10, layer_s10, module_number};
  end

endmodule
