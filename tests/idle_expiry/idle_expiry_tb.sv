// Window idle expiry sweep

`timescale 1ns / 1ps

module idle_expiry_tb;

  import melanite_tb_pkg::*;

  // Register map
  localparam logic [15:0] R_ID = 16'h0000;
  localparam logic [15:0] R_LANE_CTRL = 16'h0001;
  localparam logic [15:0] R_LINK_CTRL = 16'h0002;
  localparam logic [15:0] R_COINC_WIN = 16'h0004;
  localparam logic [15:0] R_RETENTION = 16'h0005;
  localparam logic [15:0] R_HOLDOFF = 16'h0006;
  localparam logic [15:0] R_WIN_IDLE = 16'h0008;
  localparam logic [15:0] R_MEM_CTRL = 16'h0020;
  localparam logic [15:0] R_MEM_ADDR = 16'h0021;
  localparam logic [15:0] R_MEM_WDATA_HI = 16'h0022;
  localparam logic [15:0] R_MEM_WDATA_LO = 16'h0023;
  localparam logic [15:0] C_LATE = 16'h0060;
  localparam logic [15:0] C_EPOCH_DROP = 16'h0061;
  localparam logic [15:0] C_FORWARDED = 16'h0062;
  localparam logic [15:0] C_PAIRS = 16'h0063;
  localparam logic [15:0] C_MULTIPLES = 16'h0064;
  localparam logic [15:0] C_OVERFLOWS = 16'h0065;
  localparam logic [15:0] C_PAIR_DROPS = 16'h0066;
  localparam logic [15:0] C_SENT = 16'h0067;
  localparam int L_ACCEPTED = 0;
  localparam int L_MAP_REJECT = 1;
  localparam int L_ENERGY_REJECT = 2;
  localparam int L_BUFFER_DROP = 3;
  localparam int L_TAKEN = 4;
  localparam int L_FRAMING = 5;

  // Map word {Y, X} = {16, 16} of the events below
  localparam int SHAPE_ADDRESS = 528;
  localparam real MODULE_BOUND_NS = 1500.0;
  localparam real SPI_PERIOD = 100.0;
  localparam int SWEEP_BEFORE = 6;
  localparam int SWEEP_AFTER = 8;

  // Chip
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic sync = 1'b0;
  logic link_clock = 1'b0;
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
    .link0_clk(link_clock),
    .link0_frame(link_frame[0]),
    .link0_data(link_data[0]),
    .link1_clk(link_clock),
    .link1_frame(link_frame[1]),
    .link1_data(link_data[1]),
    .link2_clk(link_clock),
    .link2_frame(link_frame[2]),
    .link2_data(link_data[2]),
    .link3_clk(link_clock),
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
  real period = 10.0;
  longint cycle = 0;
  int errors = 0;
  string phase = "setup";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL [%s] cycle %0d: %s", phase, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[idle-expiry %0.0f ns] %s", period, message);
    $fflush();
  endfunction

  // Clocks. The four links share one clock at the core period, 0.3 periods
  // behind clk, so that every event enters the core a fixed number of cycles
  // after its frame starts and arrival gaps are exact in core cycles.
  initial begin
    if ($value$plusargs("period_ns=%f", period)) ;
    fork
      forever #(period / 2.0) clk = ~clk;
      begin
        #(0.8 * period);
        forever begin
          link_clock = 1'b1;
          #(period / 2.0);
          link_clock = 1'b0;
          #(period / 2.0);
        end
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Link transmitters. A frame scheduled for cycle n launches its first byte
  // on the falling link edge at (n + 0.3) core periods.
  typedef struct packed {
    logic [63:0] start;
    logic [79:0] word;
  } frame_t;

  frame_t frames [4][$];
  logic [79:0] sending [4];
  int byte_index [4] = '{10, 10, 10, 10};

  function automatic real launch_time(longint n);
    return (real'(n) + 0.3) * period;
  endfunction

  always @(negedge link_clock) begin
    frame_t next;
    for (int k = 0; k < 4; k++) begin
      if (byte_index[k] == 10 && frames[k].size() > 0 && longint'(frames[k][0].start) <= cycle) begin
        next = frames[k].pop_front();
        if (longint'(next.start) != cycle) fail($sformatf("bench: link %0d frame for cycle %0d sent late", k, next.start));
        if ($realtime - launch_time(cycle) > 0.01 || launch_time(cycle) - $realtime > 0.01)
          fail($sformatf("bench: link %0d frame launched at %0.3f ns, planned %0.3f ns", k, $realtime, launch_time(cycle)));
        sending[k] = next.word;
        byte_index[k] = 0;
      end
      if (byte_index[k] < 10) begin
        link_frame[k] <= (byte_index[k] == 0);
        link_data[k] <= sending[k][79 - 8 * byte_index[k] -: 8];
        byte_index[k]++;
      end else begin
        link_frame[k] <= 1'b0;
        link_data[k] <= 8'h00;
      end
    end
  end

  // Output link receiver, sampling on the falling edge of out_clk
  logic [95:0] rx_word;
  int rx_count = 0;
  longint rx_start = 0;
  bit rx_on = 1'b0;
  logic [87:0] got_pair [$];
  longint got_start [$];

  always @(negedge out_clk) begin
    if (rst_n !== 1'b1 || !rx_on) begin
      rx_count = 0;
    end else if (out_frame === 1'b1) begin
      if (rx_count != 0) fail($sformatf("out_frame high at word %0d of a pair", rx_count));
      rx_word = {out_data, 80'h0};
      rx_start = cycle;
      rx_count = 1;
    end else if (rx_count > 0) begin
      if ($isunknown(out_frame) || $isunknown(out_data)) fail("out_frame or out_data unknown inside a pair");
      rx_word[95 - 16 * rx_count -: 16] = out_data;
      rx_count++;
      if (rx_count == 6) begin
        if (crc8(rx_word[95:8]) !== rx_word[7:0])
          fail($sformatf("pair CRC %02h, expected %02h: %s", rx_word[7:0], crc8(rx_word[95:8]), pair_text(rx_word[95:8])));
        got_pair.push_back(rx_word[95:8]);
        got_start.push_back(rx_start);
        rx_count = 0;
      end
    end else if ($isunknown(out_frame)) begin
      fail("out_frame unknown");
    end
  end

  // SPI master, mode 0, MSB first. MISO is sampled just before each rising
  // edge, which is where the master samples it.
  realtime spi_cs_rise = 0;

  task automatic spi_transfer(input int edges, input logic [63:0] bits, output logic [31:0] read_word);
    realtime gap;
    read_word = '0;
    gap = spi_cs_rise + 100.0 - $realtime;
    if (gap > 0) #(gap);
    spi_mosi = bits[63];
    spi_cs_n = 1'b0;
    #(50.0);
    for (int e = 1; e <= edges; e++) begin
      if (e >= 33) read_word[64 - e] = spi_miso;
      spi_sclk = 1'b1;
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

  // Reset with chip select high, as at power-up, and every clock running
  task automatic chip_reset();
    repeat (3) @(posedge clk);
    #(1.0);
    spi_cs_n = 1'b1;
    repeat (2) @(posedge clk);
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #(1.0);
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

  // Module timestamp of a moment, 125 ps counts from time 0
  function automatic longint module_time(real when_ns);
    return longint'($floor(when_ns * 8.0));
  endfunction

  // Queue one event on link k for cycle start and return its single
  int sent [4] = '{0, 0, 0, 0};

  function automatic logic [41:0] send(input int k, input longint start, input longint stamp, input int back);
    logic [79:0] ev;
    logic [41:0] single;
    frame_t f;
    int kind;
    ev = make_event(200, 200, 200, 200, back, int'(stamp & TS_MASK));
    kind = single_of(ev, k, map_entry[k], cal_word[k], E_LOW_RESET, E_HIGH_RESET, single);
    if (kind != KEPT) fail($sformatf("bench: event on link %0d not kept", k));
    if (frames[k].size() > 0 && longint'(frames[k][$].start) + 10 > start)
      fail($sformatf("bench: link %0d frames for cycles %0d and %0d overlap", k, frames[k][$].start, start));
    f.start = 64'(start);
    f.word = ev;
    frames[k].push_back(f);
    sent[k]++;
    return single;
  endfunction

  // Expected pairs of one step, each with the cycle in which it forms,
  // counted from the first pair's. The output link starts a pair as it
  // forms, or six cycles after the previous start while it is busy.
  logic [87:0] plan_pair [$];
  longint plan_formed [$];
  longint pairs_planned = 0;
  longint singles_planned = 0;

  function automatic void expect_pair(logic [41:0] a, logic [41:0] b, longint formed);
    plan_pair.push_back(make_pair(a, b, 1'b0, 1'b0, 1'b0));
    plan_formed.push_back(formed);
    pairs_planned++;
  endfunction

  function automatic bit check_step(string name);
    longint start;
    longint offset;
    bit good;
    good = 1'b1;
    if (got_pair.size() != plan_pair.size()) begin
      fail($sformatf("%s: pairs received %0d, expected %0d", name, got_pair.size(), plan_pair.size()));
      good = 1'b0;
    end
    offset = 0;
    for (int i = 0; i < got_pair.size(); i++) begin
      if (i < plan_pair.size()) begin
        if (i > 0) offset = (plan_formed[i] - plan_formed[0] > offset + 6) ? plan_formed[i] - plan_formed[0] : offset + 6;
        start = got_start[i] - got_start[0];
        if (got_pair[i] !== plan_pair[i]) begin
          fail($sformatf("%s: pair %0d is %s, expected %s", name, i, pair_text(got_pair[i]), pair_text(plan_pair[i])));
          good = 1'b0;
        end else if (start != offset) begin
          fail($sformatf("%s: pair %0d left %0d cycles after the first, expected %0d", name, i, start, offset));
          good = 1'b0;
        end
      end else begin
        fail($sformatf("%s: unexpected pair %s", name, pair_text(got_pair[i])));
        good = 1'b0;
      end
    end
    return good;
  endfunction

  function automatic void clear_step();
    plan_pair.delete();
    plan_formed.delete();
    got_pair.delete();
    got_start.delete();
  endfunction

  task automatic wait_cycle(longint n);
    while (cycle < n) @(posedge clk);
  endtask

  // Counts of each step, read after it
  longint forwarded_read = 0;
  longint pairs_read = 0;
  longint forwarded_before = 0;
  longint pairs_before = 0;

  task automatic check_counts(string name);
    logic [31:0] value;
    reg_read(C_FORWARDED, value);
    if (longint'(value) - forwarded_read != singles_planned - forwarded_before)
      fail($sformatf("%s: %0d singles forwarded into the window, expected %0d", name, longint'(value) - forwarded_read,
                     singles_planned - forwarded_before));
    forwarded_read = longint'(value);
    forwarded_before = singles_planned;
    reg_read(C_PAIRS, value);
    if (longint'(value) - pairs_read != pairs_planned - pairs_before)
      fail($sformatf("%s: %0d pairs formed, expected %0d", name, longint'(value) - pairs_read, pairs_planned - pairs_before));
    pairs_read = longint'(value);
    pairs_before = pairs_planned;
  endtask

  // Settings
  int window;
  int retention;
  int holdoff;
  int win_idle;
  real counts_per_cycle;

  // A partner P2 at the longest gap after the last insertion P1. Frames R1
  // and R2 form a reference pair just before P1, so the gap is measured at
  // the output link. P1's frame starts at its timestamp and P2 is stamped W
  // later, at the edge of the window.
  task automatic bound_case(input string name, input longint gap_wanted);
    longint f;
    longint gap;
    longint first;
    longint last;
    longint stamp;
    logic [41:0] r1;
    logic [41:0] r2;
    logic [41:0] p1;
    logic [41:0] p2;
    real lag;
    phase = name;
    clear_step();
    f = cycle + 40;
    first = f + 20;
    stamp = module_time(launch_time(first));
    r1 = send(1, f, stamp - 2000, 250);
    r2 = send(3, f + 4, stamp - 1999, 255);
    p1 = send(0, first, stamp, 260);
    if (gap_wanted > 0) begin
      last = first + gap_wanted;
    end else begin
      last = longint'($floor(((real'(stamp + window) / 8.0 + MODULE_BOUND_NS) / period) - 0.3));
    end
    p2 = send(2, last, stamp + window, 265);
    singles_planned += 4;
    gap = last - first;
    lag = launch_time(last) - real'(stamp + window) / 8.0;
    if (gap_wanted == 0 && lag > MODULE_BOUND_NS) fail($sformatf("bench: partner frame %0.1f ns after its timestamp", lag));
    expect_pair(r1, r2, 0);
    expect_pair(p1, p2, last - (f + 4));
    wait_cycle(last + holdoff + 150);
    if (check_step(name))
      note($sformatf("%s: partner %0d cycles after the last insertion, its frame %0.1f ns after its timestamp, WIN_IDLE %0d: paired",
                     name, gap, lag, win_idle));
    clear_step();
    check_counts(name);
  endtask

  // One sweep step. Q and X form the reference pair, Z is the last entry
  // inserted, unpaired, and S reaches the window gap cycles after Z, with S2
  // and S3 in the next two cycles. T follows S3 by WIN_IDLE cycles.
  //
  //   gap <= WIN_IDLE: S pairs with Z, S2 with S3, and T with nothing
  //   gap >  WIN_IDLE: Z is masked, S2 pairs with S, T with S3, and S3 with
  //                    nothing, which Z would match if it was still live
  //
  // Every single is forwarded on its own hold-off, so the gaps between
  // forwards equal the gaps between frames whatever the merge's latency.
  int passed = 0;
  int points = 0;
  int last_paired = -1;
  int first_masked = -1;

  task automatic sweep_point(input int gap);
    longint f;
    longint stamp;
    logic [41:0] q;
    logic [41:0] x;
    logic [41:0] z;
    logic [41:0] s;
    logic [41:0] s2;
    logic [41:0] s3;
    logic [41:0] t;
    bit paired;
    string name;
    string outcome;
    if (gap < win_idle) name = $sformatf("gap %0d (WIN_IDLE - %0d)", gap, win_idle - gap);
    else name = $sformatf("gap %0d (WIN_IDLE + %0d)", gap, gap - win_idle);
    phase = name;
    clear_step();
    f = cycle + 40;
    stamp = module_time(launch_time(f)) - 100;
    q = send(0, f, stamp, 250);
    x = send(2, f + 4, stamp + 1, 255);
    z = send(1, f + 8, stamp + 2, 260);
    s = send(3, f + 8 + gap, stamp + 10, 265);
    s2 = send(0, f + 9 + gap, stamp + 12, 270);
    s3 = send(2, f + 10 + gap, stamp + 14, 275);
    t = send(1, f + 10 + gap + win_idle, stamp + 20, 280);
    singles_planned += 7;
    expect_pair(q, x, 0);
    if (gap <= win_idle) begin
      expect_pair(z, s, 4 + gap);
      expect_pair(s2, s3, 6 + gap);
    end else begin
      expect_pair(s, s2, 5 + gap);
      expect_pair(s3, t, 6 + gap + win_idle);
    end
    wait_cycle(f + 10 + gap + win_idle + holdoff + 150);

    // Find where S went, whatever the plan
    paired = 1'b0;
    foreach (got_pair[i]) if (got_pair[i] === make_pair(z, s, 1'b0, 1'b0, 1'b0)) paired = 1'b1;
    if (paired && gap > last_paired) last_paired = gap;
    if (!paired && (first_masked < 0 || gap < first_masked)) first_masked = gap;

    points++;
    if (paired) outcome = "S paired with Z, S2 with S3";
    else outcome = "Z masked, S paired with S2, S3 with T";
    if (check_step(name)) begin
      passed++;
      note($sformatf("%s: %s, pairs at +0 +%0d +%0d", name, outcome, got_start[1] - got_start[0],
                     got_start[2] - got_start[0]));
    end
    clear_step();
    check_counts(name);
  endtask

  // Test
  initial begin
    logic [31:0] value;
    longint derived;
    real lower;
    while (cycle < 2) @(posedge clk);
    note($sformatf("window idle expiry sweep, clk and links at %0.2f ns", period));
    chip_reset();

    // Reset values that the sweep's figures follow from
    reg_expect(R_ID, longint'(CHIP_ID), "ID");
    reg_read(R_COINC_WIN, value);
    window = int'(value);
    reg_read(R_RETENTION, value);
    retention = int'(value);
    reg_read(R_HOLDOFF, value);
    holdoff = int'(value);
    if (window != 48 || retention != 400 || holdoff != 256)
      fail($sformatf("reset values W %0d, R %0d, hold-off %0d, expected 48, 400 and 256", window, retention, holdoff));
    reg_expect(R_WIN_IDLE, 1024, "WIN_IDLE at reset");

    // Lowest WIN_IDLE above the hold-off, R in cycles rounded up and 32
    counts_per_cycle = 8.0 * period;
    lower = real'(holdoff) + $ceil(real'(retention) / counts_per_cycle) + 32.0;
    win_idle = int'(lower) + 1;
    reg_write(R_WIN_IDLE, 32'(win_idle));
    reg_expect(R_WIN_IDLE, win_idle, "WIN_IDLE");
    note($sformatf("W %0d, R %0d counts (%0.2f cycles), hold-off %0d, WIN_IDLE %0d (more than %0.0f)", window,
                   retention, real'(retention) / counts_per_cycle, holdoff, win_idle, lower));

    for (int k = 0; k < 4; k++) load_lane(k);
    reg_write(R_LANE_CTRL, 32'hF);
    reg_write(R_LINK_CTRL, 32'hF);
    note("memories loaded, lanes and links enabled");

    // Partners at the modules' bound and at the longest gap that the bound
    // allows for any latency: R/80 + 155 cycles at 10 ns and R/64 + 193
    // cycles at 8 ns after the last insertion.
    if (period == 10.0) derived = longint'($floor(real'(retention) / counts_per_cycle + 155.0));
    else if (period == 8.0) derived = longint'($floor(real'(retention) / counts_per_cycle + 193.0));
    else begin
      fail($sformatf("no bound of the specification for a %0.2f ns core period", period));
      derived = 0;
    end
    bound_case("modules' bound", 0);
    bound_case("specification's bound", derived);

    // Sweep S across the expiry
    for (int g = win_idle - SWEEP_BEFORE; g <= win_idle + SWEEP_AFTER; g++) sweep_point(g);
    phase = "sweep";
    note($sformatf("sweep: %0d of %0d points passed, last gap paired %0d, first gap masked %0d", passed, points,
                   last_paired, first_masked));
    $display("FIGURE idle_expiry_win_idle %0d", win_idle);
    $display("FIGURE idle_expiry_last_paired_gap %0d", last_paired);
    $display("FIGURE idle_expiry_first_masked_gap %0d", first_masked);
    if (last_paired != win_idle || first_masked != win_idle + 1)
      fail($sformatf("S paired up to a gap of %0d and was masked from %0d, expected %0d and %0d", last_paired,
                     first_masked, win_idle, win_idle + 1));

    // Nothing dropped, late, multiple or pushed out
    phase = "counters";
    reg_expect(C_FORWARDED, singles_planned, "singles forwarded into the window");
    reg_expect(C_PAIRS, pairs_planned, "pairs formed");
    reg_expect(C_SENT, pairs_planned, "pairs sent");
    reg_expect(C_LATE, 0, "late singles");
    reg_expect(C_EPOCH_DROP, 0, "epoch drops");
    reg_expect(C_MULTIPLES, 0, "multiples");
    reg_expect(C_OVERFLOWS, 0, "window overflows");
    reg_expect(C_PAIR_DROPS, 0, "pair FIFO drops");
    for (int k = 0; k < 4; k++) begin
      reg_expect(lane_counter(k, L_ACCEPTED), sent[k], $sformatf("lane %0d events accepted", k));
      reg_expect(lane_counter(k, L_TAKEN), sent[k], $sformatf("lane %0d singles taken", k));
      reg_expect(lane_counter(k, L_MAP_REJECT), 0, $sformatf("lane %0d map rejects", k));
      reg_expect(lane_counter(k, L_ENERGY_REJECT), 0, $sformatf("lane %0d energy rejects", k));
      reg_expect(lane_counter(k, L_BUFFER_DROP), 0, $sformatf("lane %0d buffer drops", k));
      reg_expect(lane_counter(k, L_FRAMING), 0, $sformatf("link %0d framing errors", k));
    end
    if (got_pair.size() != 0) fail($sformatf("%0d pairs after the last step", got_pair.size()));
    note($sformatf("%0d singles forwarded and %0d pairs formed, as planned", singles_planned, pairs_planned));

    if (errors == 0) begin
      note($sformatf("done at %0.1f us", $realtime / 1000.0));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [idle-expiry] %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(5.0e6);
    $display("BENCH FAIL watchdog at 5 ms");
    $finish;
  end

endmodule
