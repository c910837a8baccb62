// Chip testbench body

  melanite_pins pins ();

  logic clk = 1'b0;
  wire out_clk;
  wire out_frame;
  wire [15:0] out_data;
  wire spi_miso;
  wire irq;

  `MELANITE_CHIP dut (
    .clk(clk),
    .rst_n(pins.rst_n),
    .sync(pins.sync),
    .link0_clk(pins.link_clk[0]),
    .link0_frame(pins.link_frame[0]),
    .link0_data(pins.link_data[0]),
    .link1_clk(pins.link_clk[1]),
    .link1_frame(pins.link_frame[1]),
    .link1_data(pins.link_data[1]),
    .link2_clk(pins.link_clk[2]),
    .link2_frame(pins.link_frame[2]),
    .link2_data(pins.link_data[2]),
    .link3_clk(pins.link_clk[3]),
    .link3_frame(pins.link_frame[3]),
    .link3_data(pins.link_data[3]),
    .out_clk(out_clk),
    .out_frame(out_frame),
    .out_data(out_data),
    .spi_sclk(pins.spi_sclk),
    .spi_cs_n(pins.spi_cs_n),
    .spi_mosi(pins.spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .test_mode(pins.test_mode),
    .scan_en(pins.scan_en)
  );

  assign pins.clk = clk;
  assign pins.out_clk = out_clk;
  assign pins.out_frame = out_frame;
  assign pins.out_data = out_data;
  assign pins.spi_miso = spi_miso;
  assign pins.irq = irq;

  // Drive the inputs to their idle levels; the test asserts rst_n first
  initial begin
    pins.rst_n = 1'b1;
    pins.sync = 1'b0;
    pins.link_clk = 4'b0;
    pins.spi_sclk = 1'b0;
    pins.spi_cs_n = 1'b0;
    pins.spi_mosi = 1'b0;
    pins.test_mode = 1'b0;
    pins.scan_en = 1'b0;

    // Power up with rst_n high and chip select low for three core cycles,
    // then raise chip select. A two-state simulator applies an asynchronous
    // reset only on an edge of the reset or on a clock edge, and the SPI shift
    // logic is reset by the synchronized core reset and chip select alone, with
    // no clock running. Its reset must therefore fall once from high, which
    // needs the core reset released with chip select low from a random start.
    while (pins.clk_rises < 3) #(1.0);
    #(1.0);
    pins.spi_cs_n = 1'b1;
    pins.powered = 1'b1;
  end

  // Core clock from +period_ns
  initial begin
    real period;
    period = 10.0;
    if ($value$plusargs("period_ns=%f", period)) ;
    pins.clk_period = period;
    #(0.37);
    forever #(pins.clk_period / 2.0) clk = ~clk;
  end

  always @(posedge clk) pins.clk_rises++;

  // Output link receiver, sampling on the falling edge of out_clk
  logic [95:0] rx_word;

  function automatic void rx_fail(string message);
    pins.rx_errors++;
    if (pins.rx_errors <= 20) $display("BENCH FAIL output link %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  always @(negedge out_clk) begin
    longint cycle;
    cycle = longint'(($realtime - 0.37) / pins.clk_period);
    if (!pins.rst_n || !pins.rx_enable) begin
      pins.rx_count = 0;
    end else if (out_frame === 1'b1) begin
      if (pins.rx_count != 0) rx_fail($sformatf("out_frame high at word %0d of a pair", pins.rx_count));
      rx_word = {out_data, 80'h0};
      pins.rx_count = 1;
      if (pins.first_pair_start < 0) pins.first_pair_start = cycle;
      pins.last_pair_start = cycle;
      pins.pair_starts.push_back(cycle);
      pins.pairs_timed++;
    end else if (pins.rx_count > 0) begin
      if ($isunknown(out_frame) || $isunknown(out_data)) rx_fail("out_frame or out_data unknown inside a pair");
      rx_word[95 - 16 * pins.rx_count -: 16] = out_data;
      pins.rx_count++;
      if (pins.rx_count == 6) begin
        if (melanite_tb_pkg::crc8(rx_word[95:8]) !== rx_word[7:0])
          rx_fail($sformatf("pair CRC %02h, expected %02h: %s", rx_word[7:0], melanite_tb_pkg::crc8(rx_word[95:8]),
                            melanite_tb_pkg::pair_text(rx_word[95:8])));
        pins.got_pairs.push_back(rx_word[95:8]);
        pins.got_cycles.push_back(cycle);
        pins.last_pair_cycle = cycle;
        pins.rx_count = 0;
      end
    end else if ($isunknown(out_frame)) begin
      rx_fail("out_frame unknown");
    end
  end

  // Assert the output timing that the timing constraints rely on. They check
  // out_data and out_frame against the out_clk edge that launches them, with
  // a multicycle of 0 for setup and -1 for hold. That holds only if the
  // outputs change within 1.0 ns after a rising edge of out_clk, inside its
  // high half period, and so are stable across the falling edge where the
  // FPGA samples. An asynchronous reset is exempt.
  realtime out_clk_rise = -1.0;

  always @(posedge out_clk) out_clk_rise = $realtime;

  always @(out_frame or out_data) begin
    if (pins.rst_n === 1'b1 && pins.rx_enable) begin
      pins.out_changes++;
      if (out_clk !== 1'b1 || out_clk_rise < 0.0 || $realtime - out_clk_rise > 1.0) begin
        rx_fail($sformatf("out_frame or out_data changed with out_clk %b, %0.3f ns after its rising edge",
                          out_clk, $realtime - out_clk_rise));
      end
    end
  end

  // Run the test named by +test
  initial begin
    melanite_bench #(GRID_BITS) bench;
    #(1.0);
    bench = new(pins);
    bench.run();
    $finish;
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 10000.0;
    if ($value$plusargs("limit_us=%f", limit_us)) ;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog at %0.0f us", limit_us);
    $finish;
  end
