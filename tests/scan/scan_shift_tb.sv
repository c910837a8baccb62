// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Tester timing of the scan shift mode
  localparam realtime PERIOD = 40.0;
  localparam realtime INPUT_DELAY = 4.0;
  localparam realtime SAMPLE_LEAD = 1.0;
  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic [7:0] link_data [4];
  wire  [15:0] out_data;
  wire  out_clk;
  wire  out_frame;
  wire  spi_miso;
  wire  irq;

  logic [7:0] pattern [MAX_CYCLES];
  string pattern_file;
  string sample_file;
  int cycles;
  int samples;

  // Instantiate the chip top that the script names
  `SCAN_CHIP u_chip (
    .clk(clk),
    .rst_n(1'b1),
    .sync(1'b0),
    .link0_clk(1'b0),
    .link0_frame(1'b0),
    .link0_data(link_data[0]),
    .link1_clk(1'b0),
    .link1_frame(1'b0),
    .link1_data(link_data[1]),
    .link2_clk(1'b0),
    .link2_frame(1'b0),
    .link2_data(link_data[2]),
    .link3_clk(1'b0),
    .link3_frame(1'b0),
    .link3_data(link_data[3]),
    .out_clk(out_clk),
    .out_frame(out_frame),
    .out_data(out_data),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .irq(irq),
    .test_mode(1'b1),
    .scan_en(1'b1)
  );

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +pattern, +samples and +cycles are required");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles exceed %0d", cycles, MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    samples = $fopen(sample_file, "w");
    if (samples == 0) begin
      $fatal(1, "scan_shift_tb: can't write %s", sample_file);
    end
    for (int k = 0; k < 4; k++) begin
      link_data[k] = 8'h00;
    end

    // Drive chain c on bit c%2 of link c/2 after each rising edge, and sample
    // the chain outputs just before the next one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(INPUT_DELAY);
      for (int k = 0; k < 4; k++) begin
        link_data[k][1:0] = pattern[cycle][2 * k +: 2];
      end
      #(PERIOD - INPUT_DELAY - SAMPLE_LEAD);
      $fdisplay(samples, "%0d %b", cycle, out_data[7:0]);
      if (cycle % 500 == 0) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle, cycles);
      end
    end
    $fclose(samples);
    $display("scan_shift_tb: shifted %0d cycles", cycles);
    $finish;
  end

endmodule
