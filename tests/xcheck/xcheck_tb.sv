// Unknown-output testbench

`timescale 1ns/1ps

module xcheck_tb;

  // Core and link clocks, SPI at 10 MHz, and the specification's shortest reset
  localparam realtime CORE_PERIOD = 10.0;
  localparam realtime LINK_PERIOD [4] = '{10.01, 9.99, 10.02, 9.98};
  localparam realtime SPI_PERIOD = 100.0;
  localparam realtime RESET_LENGTH = 50.0;
  localparam int CHECK_CYCLES = 400;

  // Chip of the design description, and its identifier
`ifndef XCHECK_CHIP
`define XCHECK_CHIP melanite
`endif
  localparam string CHIP = `"`XCHECK_CHIP`";
  localparam logic [31:0] CHIP_ID = (CHIP == "melanite_hr") ? 32'h4D480001 : 32'h4D430004;

  logic clk = 1'b0;
  logic [3:0] link_clk = 4'b0000;
  logic rst_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire  out_clk;
  wire  out_frame;
  wire  [15:0] out_data;
  wire  spi_miso;
  wire  irq;

  int checks;
  int failures;
  int phase_failures;
  logic [31:0] chip_id;

  `XCHECK_CHIP u_chip (
    .clk(clk),
    .rst_n(rst_n),
    .sync(1'b0),
    .link0_clk(link_clk[0]),
    .link0_frame(1'b0),
    .link0_data(8'h00),
    .link1_clk(link_clk[1]),
    .link1_frame(1'b0),
    .link1_data(8'h00),
    .link2_clk(link_clk[2]),
    .link2_frame(1'b0),
    .link2_data(8'h00),
    .link3_clk(link_clk[3]),
    .link3_frame(1'b0),
    .link3_data(8'h00),
    .out_clk(out_clk),
    .out_frame(out_frame),
    .out_data(out_data),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  for (genvar k = 0; k < 4; k++) begin : g_link_clock
    initial begin
      #(0.7 * k);
      forever #(LINK_PERIOD[k] / 2) link_clk[k] = ~link_clk[k];
    end
  end

  // Sample every control output in both halves of each core cycle
  task automatic check_outputs(string phase, int cycles, bit idle);
    bit clock_low = 0;
    bit clock_high = 0;
    phase_failures = 0;
    repeat (cycles) begin
      @(posedge clk);
      for (int half = 0; half < 2; half++) begin
        #(CORE_PERIOD / 4);
        checks++;
        if ($isunknown({irq, spi_miso, out_frame, out_clk, out_data})) begin
          phase_failures++;
          if (phase_failures <= 5) begin
            $display("xcheck_tb: %s: unknown output at %0.1f ns: irq %b spi_miso %b out_frame %b out_clk %b out_data %b",
                     phase, $realtime, irq, spi_miso, out_frame, out_clk, out_data);
          end
        end else if (idle && (irq || out_frame || out_data != 16'h0000 || (spi_cs_n && spi_miso))) begin
          phase_failures++;
          if (phase_failures <= 5) begin
            $display("xcheck_tb: %s: output off its idle level at %0.1f ns: irq %b spi_miso %b out_frame %b out_data %h",
                     phase, $realtime, irq, spi_miso, out_frame, out_data);
          end
        end
        clock_low |= (out_clk === 1'b0);
        clock_high |= (out_clk === 1'b1);
        #(CORE_PERIOD / 4);
      end
    end
    if (!clock_low || !clock_high) begin
      phase_failures++;
      $display("xcheck_tb: %s: out_clk does not toggle", phase);
    end
    report(phase, phase_failures == 0, $sformatf("%0d cycles, %0d bad samples", cycles, phase_failures));
  endtask

  task automatic report(string name, bit ok, string detail);
    if (ok) begin
      $display("xcheck_tb: RESULT pass %s (%s)", name, detail);
    end else begin
      failures++;
      $display("xcheck_tb: RESULT FAIL %s (%s)", name, detail);
    end
  endtask

  // One SPI transfer, mode 0, returning what the chip sent on the last 32 edges
  task automatic spi_transfer(input logic [63:0] bits_out, input int length, output logic [31:0] bits_in);
    spi_cs_n = 1'b0;
    #(SPI_PERIOD / 2);
    for (int k = 0; k < length; k++) begin
      spi_mosi = bits_out[63 - k];
      #(SPI_PERIOD / 2);
      if (k >= length - 32) begin
        bits_in = {bits_in[30:0], spi_miso};
      end
      spi_sclk = 1'b1;
      #(SPI_PERIOD / 2);
      spi_sclk = 1'b0;
    end
    #(SPI_PERIOD / 2);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_PERIOD);
  endtask

  initial begin
    logic [31:0] data;
    checks = 0;
    failures = 0;

    // Take the identifier of a release made on a patched copy of the RTL
    chip_id = CHIP_ID;
    if ($value$plusargs("chip_id=%h", chip_id)) begin
      $display("xcheck_tb: expecting identifier %h", chip_id);
    end

    // Run a few cycles out of reset, then hold reset for its minimum with
    // every clock running. The simulation resets a flop only on a falling
    // edge of its reset, so both rst_n and the SPI select reset must fall
    // after the start, or a design started in two states keeps its drawn state.
    #(5 * CORE_PERIOD);
    rst_n = 1'b0;
    #(CORE_PERIOD / 2);
    spi_cs_n = 1'b1;
    #(RESET_LENGTH - CORE_PERIOD / 2);
    rst_n = 1'b1;
    $display("xcheck_tb: reset released at %0.1f ns", $realtime);
    check_outputs("after reset", CHECK_CYCLES, 1);

    // Read the identifier, then write and read back the interrupt mask
    fork
      begin
        spi_transfer({8'h0B, 16'h0000, 8'h00, 32'h0}, 64, data);
      end
      begin
        check_outputs("during the first SPI transfer", int'(64 * SPI_PERIOD / CORE_PERIOD), 0);
      end
    join
    report("identifier read", data === chip_id, $sformatf("read %h", data));
    check_outputs("after the first SPI transfer", CHECK_CYCLES, 1);
    spi_transfer({8'h02, 16'h0011, 32'h000000FF, 8'h00}, 56, data);
    spi_transfer({8'h0B, 16'h0011, 8'h00, 32'h0}, 64, data);
    report("interrupt mask read back", data === 32'h000000FF, $sformatf("read %h", data));
    check_outputs("with every interrupt unmasked", CHECK_CYCLES, 1);

    $display("xcheck_tb: %0d samples, %0d failed checks", checks, failures);
    if (failures != 0) begin
      $error("xcheck_tb: %0d failed checks", failures);
    end
    $finish;
  end

endmodule
