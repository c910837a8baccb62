// Chip pins, SPI master and link transmitters of the mutant tests

  // Register map
  localparam logic [15:0] R_ID = 16'h0000;
  localparam logic [15:0] R_LANE_CTRL = 16'h0001;
  localparam logic [15:0] R_LINK_CTRL = 16'h0002;
  localparam logic [15:0] R_HOLDOFF = 16'h0006;
  localparam logic [15:0] R_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] R_STATUS = 16'h0012;
  localparam logic [15:0] R_MEM_CTRL = 16'h0020;
  localparam logic [15:0] R_MEM_ADDR = 16'h0021;
  localparam logic [15:0] R_MEM_WDATA_HI = 16'h0022;
  localparam logic [15:0] R_MEM_WDATA_LO = 16'h0023;
  localparam logic [15:0] R_BIST_CTRL = 16'h0030;
  localparam logic [15:0] R_BIST_STATUS = 16'h0031;
  localparam logic [15:0] R_BIST_FAIL = 16'h0032;
  localparam logic [15:0] R_BIST_CYCLES = 16'h0033;
  localparam logic [15:0] C_LATE = 16'h0060;
  localparam logic [15:0] C_EPOCH_DROP = 16'h0061;
  localparam logic [15:0] C_FORWARDED = 16'h0062;
  localparam logic [15:0] C_PAIRS = 16'h0063;
  localparam int L_ACCEPTED = 0;
  localparam int L_MAP_REJECT = 1;
  localparam int L_ENERGY_REJECT = 2;
  localparam int L_BUFFER_DROP = 3;
  localparam int L_TAKEN = 4;
  localparam int L_FRAMING = 5;

  // Map word {Y, X} = {16, 16} of the events below
  localparam int SHAPE_ADDRESS = 528;
  localparam real SPI_PERIOD = 100.0;

  // Chip
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic sync = 1'b0;
  logic [3:0] link_clock = 4'b0;
  logic [3:0] link_frame = 4'b0;
  logic [7:0] link_data [4] = '{8'h0, 8'h0, 8'h0, 8'h0};
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire out_clk;
  wire out_frame;
  wire [15:0] out_data;
  wire spi_miso;
  wire irq;

  melanite dut (
    .clk(clk),
    .rst_n(rst_n),
    .sync(sync),
    .link0_clk(link_clock[0]),
    .link0_frame(link_frame[0]),
    .link0_data(link_data[0]),
    .link1_clk(link_clock[1]),
    .link1_frame(link_frame[1]),
    .link1_data(link_data[1]),
    .link2_clk(link_clock[2]),
    .link2_frame(link_frame[2]),
    .link2_data(link_data[2]),
    .link3_clk(link_clock[3]),
    .link3_frame(link_frame[3]),
    .link3_data(link_data[3]),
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

  // Reporting
  real period = 8.0;
  longint cycle = 0;
  int errors = 0;
  string phase = "setup";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL [%s] cycle %0d: %s", phase, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%s %0.0f ns] %s", BENCH_NAME, period, message);
    $fflush();
  endfunction

  // Clocks. Each link clock keeps its own phase against clk and can be
  // held low, and edges counts its rising edges since it last started.
  bit [3:0] link_running = 4'hF;
  int link_edges [4] = '{0, 0, 0, 0};
  real link_phase [4] = '{0.31, 0.57, 0.83, 0.12};

  initial begin
    if ($value$plusargs("period_ns=%f", period)) ;
    forever #(period / 2.0) clk = ~clk;
  end

  for (genvar g = 0; g < 4; g++) begin : g_link_clock
    initial begin
      real half;
      half = 4.0;
      if ($value$plusargs("period_ns=%f", half)) ;
      half = half / 2.0;
      #(link_phase[g] * 2.0 * half);
      forever begin
        if (link_running[g]) begin
          link_clock[g] = 1'b1;
          link_edges[g]++;
        end else begin
          link_edges[g] = 0;
        end
        #(half);
        link_clock[g] = 1'b0;
        #(half);
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Link transmitters. A frame leaves on the first falling edge of its link
  // clock at or after its start time, one byte a link cycle.
  typedef struct {
    realtime start;
    logic [79:0] word;
  } frame_t;

  frame_t frames [4][$];
  logic [79:0] sending [4];
  int byte_index [4] = '{10, 10, 10, 10};
  realtime launched [4][$];
  bit [3:0] drop_frame = 4'h0;

  for (genvar g = 0; g < 4; g++) begin : g_transmit
    always @(negedge link_clock[g]) begin
      if (drop_frame[g]) begin
        byte_index[g] = 10;
        drop_frame[g] = 1'b0;
      end
      if (byte_index[g] == 10 && frames[g].size() > 0 && frames[g][0].start <= $realtime) begin
        sending[g] = frames[g].pop_front().word;
        launched[g].push_back($realtime);
        byte_index[g] = 0;
      end
      if (byte_index[g] < 10) begin
        link_frame[g] <= (byte_index[g] == 0);
        link_data[g] <= sending[g][79 - 8 * byte_index[g] -: 8];
        byte_index[g]++;
      end else begin
        link_frame[g] <= 1'b0;
        link_data[g] <= 8'h00;
      end
    end
  end

  function automatic bit links_idle();
    for (int k = 0; k < 4; k++) if (frames[k].size() > 0 || byte_index[k] < 10) return 1'b0;
    return 1'b1;
  endfunction

  // Output link receiver, sampling on the falling edge of out_clk
  logic [95:0] rx_word;
  int rx_count = 0;
  bit rx_on = 1'b0;
  logic [87:0] got_pair [$];

  always @(negedge out_clk) begin
    if (rst_n !== 1'b1 || !rx_on) begin
      rx_count = 0;
    end else if (out_frame === 1'b1) begin
      if (rx_count != 0) fail($sformatf("out_frame high at word %0d of a pair", rx_count));
      rx_word = {out_data, 80'h0};
      rx_count = 1;
    end else if (rx_count > 0) begin
      if ($isunknown(out_frame) || $isunknown(out_data)) fail("out_frame or out_data unknown inside a pair");
      rx_word[95 - 16 * rx_count -: 16] = out_data;
      rx_count++;
      if (rx_count == 6) begin
        if (crc8(rx_word[95:8]) !== rx_word[7:0])
          fail($sformatf("pair CRC %02h, expected %02h: %s", rx_word[7:0], crc8(rx_word[95:8]), pair_text(rx_word[95:8])));
        got_pair.push_back(rx_word[95:8]);
        rx_count = 0;
      end
    end else if ($isunknown(out_frame)) begin
      fail("out_frame unknown");
    end
  end

  // SPI master, mode 0, MSB first. A transfer starts spi_gap ns after the
  // earliest moment that the chip allows, and spi_last_edge holds the time
  // of the last rising edge of the transfer that ended last.
  realtime spi_cs_rise = 0;
  realtime spi_gap = 0;
  realtime spi_last_edge = 0;

  function automatic realtime next_edge_time(int number);
    realtime start;
    start = spi_cs_rise + 100.0 > $realtime ? spi_cs_rise + 100.0 : $realtime;
    return start + spi_gap + 50.0 + real'(number - 1) * SPI_PERIOD;
  endfunction

  task automatic spi_transfer(input int edges, input logic [63:0] bits, output logic [31:0] read_word);
    realtime gap;
    read_word = '0;
    gap = spi_cs_rise + 100.0 - $realtime;
    if (gap > 0) #(gap);
    if (spi_gap > 0) #(spi_gap);
    spi_mosi = bits[63];
    spi_cs_n = 1'b0;
    #(50.0);
    for (int e = 1; e <= edges; e++) begin
      if (e >= 33) read_word[64 - e] = spi_miso;
      spi_sclk = 1'b1;
      spi_last_edge = $realtime;
      #(0.3 * SPI_PERIOD);
      spi_mosi = (e < 64) ? bits[63 - e] : 1'b0;
      #(0.2 * SPI_PERIOD);
      spi_sclk = 1'b0;
      #(0.5 * SPI_PERIOD);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise = $realtime;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(56, {8'h02, address, data, 8'h00}, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    spi_transfer(64, {8'h0B, address, 8'h00, 32'h0}, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input longint expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== 32'(expected)) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  function automatic logic [15:0] lane_counter(int lane, int index);
    return 16'(16'h0040 + 8 * lane + index);
  endfunction

  // Chip reset with chip select high and clk running
  task automatic chip_reset(input int cycles);
    repeat (2) @(posedge clk);
    #(1.0);
    spi_cs_n = 1'b1;
    repeat (2) @(posedge clk);
    #(0.4 * period);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(0.6 * period);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    spi_cs_rise = $realtime;
    rx_on = 1'b1;
  endtask

  // Lane memories: one map word and its calibration word, gain 1/2 and no
  // time offset, so a single carries its event's timestamp
  logic [15:0] map_entry [4];
  logic [47:0] cal_word [4];

  task automatic load_lane(input int k);
    map_entry[k] = 16'h8000 | 16'(8'h10 + k);
    cal_word[k] = {16'h8000, 14'd0, 6'd20, 6'd40, 6'd50};
    reg_write(R_MEM_CTRL, 32'(k));
    reg_write(R_MEM_ADDR, 32'(SHAPE_ADDRESS));
    reg_write(R_MEM_WDATA_LO, {16'h0, map_entry[k]});
    reg_write(R_MEM_CTRL, 32'(k) | 32'h10);
    reg_write(R_MEM_ADDR, 32'(8'h10 + k));
    reg_write(R_MEM_WDATA_HI, {16'h0, cal_word[k][47:32]});
    reg_write(R_MEM_WDATA_LO, cal_word[k][31:0]);
  endtask

  // Module timestamp of a moment, 125 ps counts
  function automatic longint module_time(real when_ns);
    return longint'($floor(when_ns * 8.0));
  endfunction

  // Queue one event on link k, not before time start, and return its single
  function automatic logic [41:0] send(input int k, input realtime start, input longint stamp);
    logic [79:0] ev;
    logic [41:0] single;
    frame_t f;
    ev = make_event(200, 200, 200, 200, 250, int'(stamp & TS_MASK));
    if (single_of(ev, k, map_entry[k], cal_word[k], E_LOW_RESET, E_HIGH_RESET, single) != KEPT)
      fail($sformatf("bench: event on link %0d not kept", k));
    f.start = start;
    f.word = ev;
    frames[k].push_back(f);
    return single;
  endfunction

  task automatic wait_links_idle(input realtime limit);
    realtime start;
    start = $realtime;
    while (!links_idle() && $realtime - start < limit) @(posedge clk);
    if (!links_idle()) fail("bench: frames still queued on the links");
  endtask
