// Melanite-CP chip testbench sequences

`timescale 1ns / 1ps

import melanite_tb_pkg::*;

class melanite_bench #(
  parameter int GRID_BITS = 5
);

  virtual melanite_pins pins;

  // Register map
  localparam logic [15:0] R_ID = 16'h0000;
  localparam logic [15:0] R_LANE_CTRL = 16'h0001;
  localparam logic [15:0] R_LINK_CTRL = 16'h0002;
  localparam logic [15:0] R_ENERGY_WIN = 16'h0003;
  localparam logic [15:0] R_COINC_WIN = 16'h0004;
  localparam logic [15:0] R_RETENTION = 16'h0005;
  localparam logic [15:0] R_HOLDOFF = 16'h0006;
  localparam logic [15:0] R_SYNC_GUARD = 16'h0007;
  localparam logic [15:0] R_WIN_IDLE = 16'h0008;
  localparam logic [15:0] R_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] R_IRQ_MASK = 16'h0011;
  localparam logic [15:0] R_STATUS = 16'h0012;
  localparam logic [15:0] R_MEM_CTRL = 16'h0020;
  localparam logic [15:0] R_MEM_ADDR = 16'h0021;
  localparam logic [15:0] R_MEM_WDATA_HI = 16'h0022;
  localparam logic [15:0] R_MEM_WDATA_LO = 16'h0023;
  localparam logic [15:0] R_MEM_READ = 16'h0024;
  localparam logic [15:0] R_MEM_RDATA_LO = 16'h0025;
  localparam logic [15:0] R_MEM_RDATA_HI = 16'h0026;
  localparam logic [15:0] R_BIST_CTRL = 16'h0030;
  localparam logic [15:0] R_BIST_STATUS = 16'h0031;
  localparam logic [15:0] R_BIST_FAIL = 16'h0032;
  localparam logic [15:0] R_BIST_CYCLES = 16'h0033;
  localparam logic [15:0] C_LATE = 16'h0060;
  localparam logic [15:0] C_EPOCH_DROP = 16'h0061;
  localparam logic [15:0] C_FORWARDED = 16'h0062;
  localparam logic [15:0] C_PAIRS = 16'h0063;
  localparam logic [15:0] C_MULTIPLES = 16'h0064;
  localparam logic [15:0] C_OVERFLOWS = 16'h0065;
  localparam logic [15:0] C_PAIR_DROPS = 16'h0066;
  localparam logic [15:0] C_SENT = 16'h0067;
  localparam logic [15:0] STREAM_COUNTERS [4] = '{C_PAIRS, C_SENT, C_LATE, C_OVERFLOWS};

  // Lane counter offsets
  localparam int L_ACCEPTED = 0;
  localparam int L_MAP_REJECT = 1;
  localparam int L_ENERGY_REJECT = 2;
  localparam int L_BUFFER_DROP = 3;
  localparam int L_TAKEN = 4;
  localparam int L_FRAMING = 5;

  // Part: the flood grid sets the map's size and MEM_ADDR's width
  localparam int MAP_WORDS = 1 << (2 * GRID_BITS);
  localparam logic [31:0] MEM_ADDR_MASK = 32'(MAP_WORDS - 1);
  localparam logic [31:0] PART_ID = (GRID_BITS == 6) ? CHIP_ID_HR : CHIP_ID;
  localparam string CASES = (GRID_BITS == 6) ? "tests/cases_hr/" : "tests/cases/";

  localparam int MAX_EVENTS = 16384;
  localparam int MAX_PAIRS = 16384;

  // Modules' bound from timestamp to frame start
  localparam real MODULE_BOUND_NS = 1500.0;

  // ------------------------------------------------------------------
  // Bench state

  string test_name = "";
  int errors = 0;
  int seed = 1;
  int phase_step = 0;
  real clk_period = 10.0;
  real link_period = 10.0;
  real spi_period = 100.0;

  // Link period over 10 ns. Link times that the bench first took at 10 ns
  // links are multiplied by it, which leaves them exact at 10 ns.
  real link_scale = 1.0;

  // Bench copies of the chip's settings and memories
  logic [15:0] map_image [4][MAP_WORDS];
  logic [47:0] cal_image [4][256];
  int set_e_low = E_LOW_RESET;
  int set_e_high = E_HIGH_RESET;
  int set_window = 48;
  int set_retention = 400;
  int set_holdoff = 256;
  int set_guard = SYNC_GUARD_RESET;
  int set_win_idle = 1024;
  bit epoch = 1'b0;

  // ------------------------------------------------------------------
  // Reporting

  function void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL [%s] %0.3f us: %s", test_name, $realtime / 1000.0, message);
  endfunction

  function void note(string message);
    $display("[%s] %0.1f us: %s", test_name, $realtime / 1000.0, message);
  endfunction

  // A check that the clock set changes, and why
  function void clock_note(string message);
    $display("[%s] note: %s", test_name, message);
  endfunction

  // ------------------------------------------------------------------
  // Link transmitters

  typedef struct packed {
    logic [31:0] start;
    logic [79:0] event_word;
    logic [31:0] id;
  } frame_t;

  frame_t schedule_q [4][$];
  longint link_cycle [4];
  bit link_busy [4];
  bit link_clock_on [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit link_running [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int link_rises [4] = '{0, 0, 0, 0};
  bit reset_clocks = 1'b0;
  realtime reset_clocks_until = 0;
  real link_half_at_10 [4] = '{5.001, 4.999, 5.000, 4.998};
  real link_half [4];
  int next_frame_id = 1;
  realtime frame_start_time [int];
  realtime frame_end_time [int];
  bit frame_done [int];
  int frame_link [int];
  realtime last_frame_end = 0;
  realtime link_fall [4] = '{0, 0, 0, 0};
  realtime link_period_seen [4] = '{10.0, 10.0, 10.0, 10.0};

  // A held link clock stops at once, even inside a frame, and a dropped
  // frame is not resumed when the clock starts again
  bit link_hold [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit link_drop [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int link_byte [4] = '{10, 10, 10, 10};

  // Link k: its clock, and each byte launched on the falling edge, half a
  // period before the chip samples it. Launching with the edge saves one
  // simulator wake-up a cycle. The clock stops while link_clock_on is low,
  // except through a chip reset and a few cycles after it.
  task link_tx(int k);
    int byte_index;
    frame_t current;
    real half;
    real start;
    bit stopped;
    byte_index = 10;
    stopped = 1'b0;
    current = '0;
    link_cycle[k] = 0;
    link_busy[k] = 1'b0;
    half = link_half[k];
    start = 1.3 + 2.3 * k + 0.61 * phase_step;
    while (start >= link_period) start = start - link_period;
    #(start);
    forever begin
      if (link_hold[k] || (!link_clock_on[k] && !reset_clocks && $realtime >= reset_clocks_until)) begin
        stopped = 1'b1;
        link_running[k] = 1'b0;
        #(5.0);
        continue;
      end
      if (stopped) begin
        stopped = 1'b0;
        if (link_drop[k]) begin
          byte_index = 10;
          link_byte[k] = 10;
          link_busy[k] = 1'b0;
          link_drop[k] = 1'b0;
        end
        #(start);
      end
      pins.link_clk[k] = 1'b1;
      link_rises[k]++;
      link_running[k] = 1'b1;
      #(half);
      pins.link_clk[k] = 1'b0;
      link_cycle[k] = link_cycle[k] + 1;
      link_period_seen[k] = $realtime - link_fall[k];
      link_fall[k] = $realtime;
      if (schedule_q[k].size() > 0 && longint'(schedule_q[k][0].start) <= link_cycle[k]) begin
        if (longint'(schedule_q[k][0].start) < link_cycle[k])
          fail($sformatf("link %0d frame %0d scheduled in the past", k, schedule_q[k][0].id));
        current = schedule_q[k].pop_front();
        byte_index = 0;
        link_byte[k] = 0;
        frame_start_time[int'(current.id)] = $realtime;
        link_busy[k] = 1'b1;
      end
      if (byte_index < 10) begin
        pins.link_frame[k] = (byte_index == 0);
        pins.link_data[k] = current.event_word[79 - 8 * byte_index -: 8];
        byte_index++;
        link_byte[k] = byte_index;
        if (byte_index == 10) begin
          frame_end_time[int'(current.id)] = $realtime + half;
          frame_done[int'(current.id)] = 1'b1;
          last_frame_end = $realtime + half;
        end
      end else begin
        pins.link_frame[k] = 1'b0;
        pins.link_data[k] = 8'($urandom);
        link_busy[k] = 1'b0;
      end
      #(half);
    end
  endtask

  // Start or stop the link clocks; frames need them running
  task links_on();
    for (int k = 0; k < 4; k++) link_clock_on[k] = 1'b1;
    #(100.0);
  endtask

  task links_off();
    while (!links_idle()) #(100.0);
    for (int k = 0; k < 4; k++) link_clock_on[k] = 1'b0;
    #(30.0);
  endtask


  // Queue a frame on link k, cycles link cycles from now; returns its id
  function int send_frame(int k, longint cycles, logic [79:0] event_word);
    frame_t f;
    if (!link_clock_on[k]) fail($sformatf("bench: frame queued on link %0d with its clock stopped", k));
    f.start = 32'(link_cycle[k] + cycles);
    f.event_word = event_word;
    f.id = next_frame_id;
    frame_link[next_frame_id] = k;
    next_frame_id++;
    queue_frame(k, f);
    return int'(f.id);
  endfunction

  // Keep each link's queue in start order
  function void queue_frame(int k, frame_t f);
    int position;
    position = schedule_q[k].size();
    while (position > 0 && schedule_q[k][position - 1].start > f.start) position--;
    schedule_q[k].insert(position, f);
  endfunction

  function int send_frame_at(int k, longint link_cycle_number, logic [79:0] event_word);
    frame_t f;
    if (!link_clock_on[k]) fail($sformatf("bench: frame queued on link %0d with its clock stopped", k));
    f.start = 32'(link_cycle_number);
    f.event_word = event_word;
    f.id = next_frame_id;
    frame_link[next_frame_id] = k;
    next_frame_id++;
    queue_frame(k, f);
    return int'(f.id);
  endfunction

  // Link cycle of link k that starts closest after a time
  function longint link_cycle_at(int k, realtime when);
    realtime ahead;
    ahead = when - $realtime;
    if (ahead < 0) ahead = 0;
    return link_cycle[k] + longint'(ahead / (2.0 * link_half[k])) + 1;
  endfunction

  // Link cycles of link k whose frames start by a time and from a time,
  // exact while the clock runs
  function longint link_cycle_by(int k, realtime when);
    return link_cycle[k] + longint'($floor((when - link_fall[k]) / link_period_seen[k]));
  endfunction

  function longint link_cycle_from(int k, realtime when);
    return link_cycle[k] + longint'($ceil((when - link_fall[k]) / link_period_seen[k]));
  endfunction

  function bit links_idle();
    for (int k = 0; k < 4; k++) if (schedule_q[k].size() > 0 || link_busy[k]) return 1'b0;
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // Output link receiver, sampling on the falling edge of out_clk


  function longint cycle_now();
    return longint'(($realtime - 0.37) / clk_period);
  endfunction


  // ------------------------------------------------------------------
  // SPI master, mode 0, MSB first

  realtime spi_cs_rise = 0;
  realtime spi_last_edge = 0;
  real spi_lead = 50.0;

  task spi_transfer(input int edges, input logic [63:0] bits, output logic [31:0] read_word,
                              input real trail = 50.0);
    realtime gap;
    logic early_sample;
    logic late_sample;
    real period;
    period = spi_period;
    read_word = '0;
    gap = spi_cs_rise + 100.0 - $realtime;
    if (gap > 0) #(gap);
    if (pins.rst_n && pins.spi_miso !== 1'b0) fail("spi_miso not 0 while spi_cs_n is high");
    pins.spi_mosi = bits[63];
    pins.spi_cs_n = 1'b0;
    #(spi_lead);
    for (int e = 1; e <= edges; e++) begin
      pins.spi_sclk = 1'b1;
      spi_last_edge = $realtime;
      #(0.3 * period);
      pins.spi_mosi = (e < 64) ? bits[63 - e] : 1'b0;
      #(0.2 * period);
      pins.spi_sclk = 1'b0;
      if (e < edges) begin
        #(0.05 * period);
        early_sample = pins.spi_miso;
        #(0.44 * period);
        late_sample = pins.spi_miso;
        if (e >= 32 && e <= 63) begin
          read_word[31 - (e - 32)] = early_sample;
          if (early_sample !== late_sample) fail($sformatf("spi_miso changed between edges %0d and %0d", e, e + 1));
        end
        #(0.01 * period);
      end
    end
    if (trail > 0.5 * period) #(trail - 0.5 * period);
    pins.spi_cs_n = 1'b1;
    pins.spi_mosi = 1'b0;
    spi_cs_rise = $realtime;
  endtask

  task reg_write(input logic [15:0] address, input logic [31:0] data, input real trail = 50.0);
    logic [31:0] unused;
    spi_transfer(56, {8'h02, address, data, 8'h00}, unused, trail);
  endtask

  task reg_read(input logic [15:0] address, output logic [31:0] data);
    spi_transfer(64, {8'h0B, address, 8'h00, 32'h0}, data);
  endtask

  task reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  task reg_expect_range(input logic [15:0] address, input longint low, input longint high, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s (0x%04h) reads %0d, expected %0d to %0d", name, address, value, low, high));
  endtask

  function logic [15:0] lane_counter(int lane, int index);
    return 16'(16'h0040 + 8 * lane + index);
  endfunction

  // ------------------------------------------------------------------
  // Memory access over SPI

  task mem_write_word(input int lane, input int memory, input int address, input logic [47:0] word);
    reg_write(R_MEM_CTRL, 32'(lane) | (32'(memory) << 4));
    reg_write(R_MEM_ADDR, 32'(address));
    if (memory == 1) reg_write(R_MEM_WDATA_HI, {16'h0, word[47:32]});
    reg_write(R_MEM_WDATA_LO, word[31:0]);
    if (memory == 0) map_image[lane][address] = word[15:0];
    else cal_image[lane][address] = word;
  endtask

  task mem_read_word(input int lane, input int memory, input int address, output logic [47:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(R_MEM_CTRL, 32'(lane) | (32'(memory) << 4));
    reg_write(R_MEM_ADDR, 32'(address));
    reg_write(R_MEM_READ, 32'h0);
    reg_read(R_MEM_RDATA_LO, low);
    reg_read(R_MEM_RDATA_HI, high);
    word = {high[15:0], low};
  endtask

  // Load a set of words with auto-increment, one address run at a time
  task mem_load(input int lane, input int memory, input bit used [], input bit full);
    int depth;
    bit in_run;
    logic [47:0] word;
    depth = (memory == 0) ? MAP_WORDS : 256;
    in_run = 1'b0;
    reg_write(R_MEM_CTRL, 32'(lane) | (32'(memory) << 4) | 32'h100);
    for (int a = 0; a < depth; a++) begin
      if (full || used[a]) begin
        if (!in_run) reg_write(R_MEM_ADDR, 32'(a));
        in_run = 1'b1;
        word = (memory == 0) ? {32'h0, map_image[lane][a]} : cal_image[lane][a];
        if (memory == 1) reg_write(R_MEM_WDATA_HI, {16'h0, word[47:32]});
        reg_write(R_MEM_WDATA_LO, word[31:0]);
      end else begin
        in_run = 1'b0;
      end
    end
  endtask

  // Read some words back and compare with the bench's copy
  task mem_spot_check(input int lane, input int memory, input int first, input int count);
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] expected;
    reg_write(R_MEM_CTRL, 32'(lane) | (32'(memory) << 4) | 32'h100);
    reg_write(R_MEM_ADDR, 32'(first));
    for (int a = first; a < first + count; a++) begin
      reg_write(R_MEM_READ, 32'h0);
      reg_read(R_MEM_RDATA_LO, low);
      if (memory == 1) reg_read(R_MEM_RDATA_HI, high);
      else high = 32'h0;
      expected = (memory == 0) ? {32'h0, map_image[lane][a]} : cal_image[lane][a];
      if ({high[15:0], low} !== expected)
        fail($sformatf("lane %0d memory %0d word %0d reads %012h, expected %012h", lane, memory, a, {high[15:0], low}, expected));
    end
    reg_expect(R_MEM_ADDR, 32'(first + count) & MEM_ADDR_MASK, "MEM_ADDR after auto-increment reads");
  endtask

  // ------------------------------------------------------------------
  // Settings

  task set_register(input logic [15:0] address, input logic [31:0] data);
    reg_write(address, data);
    case (address)
      R_ENERGY_WIN: begin
        set_e_low = int'(data[9:0]);
        set_e_high = int'(data[25:16]);
      end
      R_COINC_WIN: set_window = int'(data[15:0]);
      R_RETENTION: set_retention = int'(data[15:0]);
      R_HOLDOFF: set_holdoff = int'(data[11:0]);
      R_SYNC_GUARD: set_guard = int'(data[11:0]);
      R_WIN_IDLE: set_win_idle = int'(data[12:0]);
      default: ;
    endcase
  endtask

  // An event stamped just before a sync edge enters the core up to the
  // modules' bound, its frame and 4 cycles of crossing after the edge. The
  // reset value of SYNC_GUARD (240) covers that at 10 and 8 ns, and 240 is
  // written where a reset value falls short. +sync_guard_reset keeps the
  // reset value whatever the need.
  int guard_need = 0;

  task write_sync_guard();
    string need_text;
    guard_need = int'($ceil((MODULE_BOUND_NS + 10.0 * link_period) / clk_period)) + 4;
    need_text = $sformatf("the guard after sync needs %0d cycles (1.5 us and ten link cycles of %0.2f ns in cycles of %0.2f ns, and 4 cycles of crossing)",
                          guard_need, link_period, clk_period);
    if (guard_need <= set_guard) begin
      clock_note($sformatf("%s, which the reset value of SYNC_GUARD (%0d) covers", need_text, set_guard));
    end else if ($test$plusargs("sync_guard_reset")) begin
      clock_note($sformatf("%s, SYNC_GUARD left at its reset value %0d by +sync_guard_reset", need_text, set_guard));
    end else begin
      if (guard_need > 240) fail($sformatf("bench: the guard needs %0d cycles, more than the specification's 240", guard_need));
      set_register(R_SYNC_GUARD, 240);
      clock_note($sformatf("%s, SYNC_GUARD written %0d", need_text, set_guard));
    end
  endtask

  task settings_to_reset_values();
    set_e_low = E_LOW_RESET;
    set_e_high = E_HIGH_RESET;
    set_window = 48;
    set_retention = 400;
    set_holdoff = 256;
    set_guard = SYNC_GUARD_RESET;
    set_win_idle = 1024;
    epoch = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Expected pairs

  typedef struct {
    logic [87:0] pair;
    int frame_a;
    int frame_b;
    bit optional;
    bit forbidden;
  } plan_t;

  plan_t plans [$];

  function void plan_pair(logic [87:0] pair, int frame_a, int frame_b);
    plan_t p;
    p.pair = pair;
    p.frame_a = frame_a;
    p.frame_b = frame_b;
    p.optional = 1'b0;
    p.forbidden = 1'b0;
    plans.push_back(p);
  endfunction

  // Compare the received pairs with the plan as multisets
  function void check_pairs(string phase);
    int mandatory [string];
    int optional [string];
    int forbidden [string];
    string key;
    int missing;
    int unexpected;
    int matched;
    missing = 0;
    unexpected = 0;
    matched = 0;
    foreach (plans[i]) begin
      key = $sformatf("%022h", plans[i].pair);
      if (plans[i].forbidden) forbidden[key] = 1;
      else if (plans[i].optional) begin
        if (optional.exists(key)) optional[key]++;
        else optional[key] = 1;
      end else begin
        if (mandatory.exists(key)) mandatory[key]++;
        else mandatory[key] = 1;
      end
    end
    foreach (pins.got_pairs[i]) begin
      key = $sformatf("%022h", pins.got_pairs[i]);
      if (mandatory.exists(key) && mandatory[key] > 0) begin
        mandatory[key]--;
        matched++;
      end else if (optional.exists(key) && optional[key] > 0) begin
        optional[key]--;
        matched++;
      end else begin
        unexpected++;
        if (forbidden.exists(key))
          fail($sformatf("%s: pair that must not leave, at cycle %0d: %s", phase, pins.got_cycles[i], pair_text(pins.got_pairs[i])));
        else
          fail($sformatf("%s: unexpected pair at cycle %0d: %s", phase, pins.got_cycles[i], pair_text(pins.got_pairs[i])));
      end
    end
    foreach (mandatory[k]) begin
      if (mandatory[k] > 0) begin
        logic [87:0] p;
        void'($sscanf(k, "%h", p));
        missing += mandatory[k];
        if (missing <= 10) fail($sformatf("%s: missing pair %s", phase, pair_text(p)));
      end
    end
    if (missing > 10) fail($sformatf("%s: %0d pairs missing in all", phase, missing));
    note($sformatf("%s: %0d pairs received, %0d matched, %0d planned, %0d missing, %0d unexpected",
                   phase, pins.got_pairs.size(), matched, plans.size(), missing, unexpected));
    plans.delete();
    pins.got_pairs.delete();
    pins.got_cycles.delete();
  endfunction

  // ------------------------------------------------------------------
  // Directed traffic
  //
  // Every lane uses the map address at the middle of the grid ({16, 16},
  // or {32, 32} on the 64 x 64 grid) for its kept singles and address 0 for
  // map rejects. Timestamps follow the module time base, restarted at each
  // sync edge.

  localparam int HALF_GRID = 1 << (GRID_BITS - 1);
  localparam int SHAPE_ADDRESS = (HALF_GRID << GRID_BITS) | HALF_GRID;
  realtime epoch_start = 0;
  int lane_offset [4] = '{3, -2, 1, 0};

  function logic [79:0] directed_event(int kind, int back, int unsigned ts);
    if (kind == MAP_REJECT) return make_event(300, 0, 0, 0, 300, ts);
    if (kind == ENERGY_REJECT) return make_event(200, 200, 200, 200, 1200, ts);
    return make_event(200, 200, 200, 200, back, ts);
  endfunction

  function void directed_images(int k);
    map_image[k][SHAPE_ADDRESS] = 16'h8000 | 16'h5500 | 16'(8'h10 + k);
    map_image[k][0] = 16'h7F00 | 16'(8'h20 + k);
    cal_image[k][8'h10 + k] = {16'h8000, 14'(lane_offset[k]), 6'd20, 6'd40, 6'd50};
  endfunction

  task load_directed(input int k);
    directed_images(k);
    mem_write_word(k, 0, SHAPE_ADDRESS, {32'h0, map_image[k][SHAPE_ADDRESS]});
    reg_write(R_MEM_ADDR, 32'h0);
    reg_write(R_MEM_WDATA_LO, {16'h0, map_image[k][0]});
    mem_write_word(k, 1, 8'h10 + k, cal_image[k][8'h10 + k]);
  endtask

  task load_directed_all();
    for (int k = 0; k < 4; k++) load_directed(k);
  endtask

  // Module timestamp of a moment, in counts since the last sync edge
  function int unsigned module_time(realtime when);
    return int'(longint'((when - epoch_start) * 8.0)) & TS_MASK;
  endfunction

  function logic [41:0] expected_single(logic [79:0] ev, int k, output int kind);
    logic [41:0] s;
    logic [15:0] entry;
    entry = map_image[k][map_address(ev, GRID_BITS)];
    kind = single_of(ev, k, entry, cal_image[k][entry[7:0]], set_e_low, set_e_high, s);
    return s;
  endfunction

  int stream_frames [4];
  int stream_kept [4];
  int stream_pairs = 0;
  int stream_ids [$];

  // Full-rate slots on the given links, one coincidence per slot (lanes 0
  // and 2 in even slots, lanes 1 and 3 in odd ones); lag is the time from
  // event to frame start in counts
  task stream(input int slots, input bit [3:0] links, input int lag = 600, input int spacing = 10,
              input bit dense = 1'b0, input real start_delay = 30.0);
    longint start_cycle [4];
    realtime slot_time;
    int unsigned base;
    int unsigned ts [4];
    logic [79:0] ev [4];
    int id [4];
    logic [41:0] s [4];
    int kind [4];
    int back;
    for (int k = 0; k < 4; k++) start_cycle[k] = link_cycle_at(k, $realtime + start_delay);
    for (int n = 0; n < slots; n++) begin
      slot_time = $realtime + start_delay + n * spacing * link_period;
      base = (module_time(slot_time) - lag) & TS_MASK;
      if (dense) begin
        ts[0] = base;
        ts[2] = base + 5;
        ts[1] = base + 250;
        ts[3] = base + 254;
      end else if (n % 2 == 0) begin
        ts[0] = base;
        ts[2] = base + 5;
        ts[1] = base + 250;
        ts[3] = base + 520;
      end else begin
        ts[1] = base + 250;
        ts[3] = base + 254;
        ts[0] = base;
        ts[2] = base + 520;
      end
      for (int k = 0; k < 4; k++) begin
        id[k] = 0;
        kind[k] = -1;
        if (links[k]) begin
          back = 200 + ((n * 7 + k * 13) % 100);
          ev[k] = directed_event(KEPT, back, ts[k] & TS_MASK);
          s[k] = expected_single(ev[k], k, kind[k]);
          id[k] = send_frame_at(k, start_cycle[k] + n * spacing, ev[k]);
          stream_ids.push_back(id[k]);
          stream_frames[k]++;
          if (kind[k] == KEPT) stream_kept[k]++;
        end
      end
      if ((dense || n % 2 == 0) && kind[0] == KEPT && kind[2] == KEPT) begin
        plan_pair(make_pair(s[0], s[2], 1'b0, 1'b0, epoch), id[0], id[2]);
        stream_pairs++;
      end
      if ((dense || n % 2 == 1) && kind[1] == KEPT && kind[3] == KEPT) begin
        plan_pair(make_pair(s[1], s[3], 1'b0, 1'b0, epoch), id[1], id[3]);
        stream_pairs++;
      end
    end
  endtask

  function void stream_reset_counts();
    for (int k = 0; k < 4; k++) begin
      stream_frames[k] = 0;
      stream_kept[k] = 0;
    end
    stream_pairs = 0;
    stream_ids.delete();
  endfunction

  // One coincidence between two lanes, frames starting after the given delay
  task coincidence(input int ka, input int kb, input realtime delay, output int id_a, output int id_b,
                             input int dt = 4, input bit expect_pair = 1'b1);
    int unsigned ts;
    logic [79:0] ev_a;
    logic [79:0] ev_b;
    logic [41:0] s_a;
    logic [41:0] s_b;
    int kind_a;
    int kind_b;
    ts = (module_time($realtime + delay) - 600) & TS_MASK;
    ev_a = directed_event(KEPT, 250, ts);
    ev_b = directed_event(KEPT, 260, (ts + dt) & TS_MASK);
    s_a = expected_single(ev_a, ka, kind_a);
    s_b = expected_single(ev_b, kb, kind_b);
    id_a = send_frame_at(ka, link_cycle_at(ka, $realtime + delay), ev_a);
    id_b = send_frame_at(kb, link_cycle_at(kb, $realtime + delay), ev_b);
    if (expect_pair) plan_pair(make_pair(s_a, s_b, 1'b0, 1'b0, epoch), id_a, id_b);
  endtask

  // Wait drain_end every frame is out, the merge has released its heads and
  // the output link has been quiet for a while
  task drain(input int extra_cycles = 0);
    logic [31:0] status;
    realtime drain_end;
    for (int waited = 0; !links_idle(); waited++) begin
    if (waited == 5000) begin
        fail($sformatf("frames not sent: queues %0d %0d %0d %0d, link cycles %0d %0d %0d %0d, clocks %b%b%b%b",
                       schedule_q[0].size(), schedule_q[1].size(), schedule_q[2].size(), schedule_q[3].size(),
                       link_cycle[0], link_cycle[1], link_cycle[2], link_cycle[3],
                       link_clock_on[0], link_clock_on[1], link_clock_on[2], link_clock_on[3]));
        break;
      end
      #(100.0);
    end
    drain_end = last_frame_end + (set_holdoff + 150 + extra_cycles) * clk_period;
    if (drain_end > $realtime) #(drain_end - $realtime);
    for (int tries = 0; tries < 200; tries++) begin
      reg_read(R_STATUS, status);
      if (status[6] && status[5:2] == 4'b0 && !status[7]) break;
      if (tries == 199) fail($sformatf("chip does not drain, STATUS 0x%08h", status));
    end
    for (int waited = 0; pins.rx_count != 0 || cycle_now() - pins.last_pair_cycle < 100; waited++) begin
      if (waited == 2000) begin
        fail($sformatf("output link still sending pairs 200 us after the traffic, %0d received", pins.got_pairs.size()));
        break;
      end
      #(100.0);
    end
  endtask

  task cycles(input int n);
    #(n * clk_period);
  endtask

  task clear_counters(input bit lanes_too = 1'b1);
    for (logic [15:0] a = 16'h0060; a <= 16'h0067; a++) reg_write(a, 32'h0);
    if (lanes_too)
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 6; i++) reg_write(lane_counter(k, i), 32'h0);
  endtask

  // Clear the counters that check_stream_counters and the buffer drop checks read
  task clear_stream_counters();
    for (int k = 0; k < 4; k++) begin
      reg_write(lane_counter(k, L_ACCEPTED), 32'h0);
      reg_write(lane_counter(k, L_TAKEN), 32'h0);
      reg_write(lane_counter(k, L_BUFFER_DROP), 32'h0);
    end
    foreach (STREAM_COUNTERS[i]) reg_write(STREAM_COUNTERS[i], 32'h0);
  endtask

  task check_stream_counters(input string phase, input bit [3:0] links);
    for (int k = 0; k < 4; k++) begin
      if (links[k]) begin
        reg_expect(lane_counter(k, L_ACCEPTED), 32'(stream_frames[k]), $sformatf("%s: lane %0d events accepted", phase, k));
        reg_expect(lane_counter(k, L_TAKEN), 32'(stream_kept[k]), $sformatf("%s: lane %0d singles taken", phase, k));
      end
    end
    reg_expect(C_PAIRS, 32'(stream_pairs), $sformatf("%s: pairs formed", phase));
    reg_expect(C_SENT, 32'(stream_pairs), $sformatf("%s: pairs sent", phase));
    reg_expect(C_LATE, 32'h0, $sformatf("%s: late singles", phase));
    reg_expect(C_OVERFLOWS, 32'h0, $sformatf("%s: window overflows", phase));
  endtask

  // ------------------------------------------------------------------
  // Reset

  realtime reset_fall = 0;
  realtime reset_rise = 0;
  int reset_link_rises [4];
  int reset_clk_rises = 0;

  // Assert rst_n with every link clock running. A two-state simulator
  // applies an asynchronous reset only on an edge of the reset or on a clock
  // edge, and a link-domain reset (chip reset and soft reset bit) can be low
  // from the start state with no edge, so only the link clocks reset it.
  task reset_assert();
    bit waiting;
    reset_clocks = 1'b1;
    do begin
      waiting = 1'b0;
      for (int k = 0; k < 4; k++) if (!link_running[k]) waiting = 1'b1;
      if (waiting) #(1.0);
    end while (waiting);
    pins.rst_n = 1'b0;
    reset_fall = $realtime;
    for (int k = 0; k < 4; k++) reset_link_rises[k] = link_rises[k];
    reset_clk_rises = pins.clk_rises;
  endtask

  // Release rst_n at the specification's minimum length or later: low_ns,
  // and five rising edges of clk and of every link clock. The link clocks
  // keep running for 60 ns so that their reset synchronizers release.
  task reset_release(input real low_ns = 50.0);
    bit waiting;
    do begin
      waiting = ($realtime - reset_fall < low_ns) || (pins.clk_rises - reset_clk_rises < 5);
      for (int k = 0; k < 4; k++) if (link_rises[k] - reset_link_rises[k] < 5) waiting = 1'b1;
      if (waiting) #(0.5);
    end while (waiting);
    pins.rst_n = 1'b1;
    reset_rise = $realtime;
    reset_clocks_until = $realtime + 60.0;
    reset_clocks = 1'b0;
  endtask

  task reset_pulse(input real low_ns = 50.0);
    reset_assert();
    reset_release(low_ns);
  endtask

  // Reset the chip; the first reset after power-up waits until rst_n has
  // been high for 1 ns and chip select has risen, so that it acts on edges
  task chip_reset(input real low_ns = 50.0);
    while (!pins.powered || pins.spi_cs_n !== 1'b1) #(1.0);
    if (pins.rst_n !== 1'b1) begin
      pins.rst_n = 1'b1;
      #(1.0);
    end
    reset_pulse(low_ns);
    settings_to_reset_values();
    spi_cs_rise = $realtime;
    pins.rx_enable = 1'b1;
  endtask

  task enable_all(input bit [3:0] lanes = 4'hF, input bit [3:0] links = 4'hF);
    reg_write(R_LANE_CTRL, {28'h0, lanes});
    reg_write(R_LINK_CTRL, {28'h0, links});
    links_on();
  endtask

  // ------------------------------------------------------------------
  // Case files

  logic [111:0] case_events [0:MAX_EVENTS];
  logic [87:0] case_pairs [0:MAX_PAIRS];
  logic [47:0] case_config [0:255];
  logic [47:0] case_counts [0:255];
  logic [15:0] case_map [0:MAP_WORDS];
  logic [47:0] case_cal [0:256];
  logic [41:0] case_singles [0:MAX_EVENTS];
  longint case_expected_taken [4];
  longint case_traffic_cycles = 0;
  realtime case_start = 0;
  longint case_frames = 0;

  // Read back one loaded word of lane 2 in the first case of a run
  bit loads_checked = 1'b0;

  task run_case(input string name, input bit full_load, input bit measure_rate = 1'b0);
    string dir;
    int n;
    int lanes_on;
    logic [31:0] link_ctrl;
    bit used_map [];
    bit used_cal [];
    longint base [4];
    logic [41:0] s;
    int kind;
    int mismatches;
    longint last_start;
    logic [31:0] forwarded_a;
    logic [31:0] forwarded_b;
    longint cycle_a;
    longint cycle_b;
    realtime t0;
    dir = {CASES, name, "/"};
    note($sformatf("case %s", name));

    // Read maps and calibration
    for (int k = 0; k < 4; k++) begin
      case_map[0] = 'x;
      $readmemh({dir, $sformatf("map_%0d.hex", k)}, case_map);
      if (case_map[0] !== 16'(MAP_WORDS)) fail($sformatf("%s map_%0d.hex holds %0d words", name, k, case_map[0]));
      for (int a = 0; a < MAP_WORDS; a++) map_image[k][a] = case_map[a + 1];
      case_cal[0] = 'x;
      $readmemh({dir, $sformatf("cal_%0d.hex", k)}, case_cal);
      if (case_cal[0] !== 48'd256) fail($sformatf("%s cal_%0d.hex holds %0d words", name, k, case_cal[0]));
      for (int a = 0; a < 256; a++) cal_image[k][a] = case_cal[a + 1];
    end

    // Apply settings, keeping enables for last
    case_config[0] = 'x;
    $readmemh({dir, "config.hex"}, case_config);
    n = int'(case_config[0]);
    if ($isunknown(case_config[0]) || n > 255) begin
      fail($sformatf("%s config.hex unreadable", name));
      n = 0;
    end
    lanes_on = 0;
    link_ctrl = 32'h0;
    for (int i = 1; i <= n; i++) begin
      if (case_config[i][47:32] == R_LANE_CTRL) lanes_on = int'(case_config[i][3:0]);
      if (case_config[i][47:32] == R_LINK_CTRL) link_ctrl = case_config[i][31:0];
      else if (case_config[i][47:32] != R_LANE_CTRL) set_register(case_config[i][47:32], case_config[i][31:0]);
    end

    // Load memories, all words or only those the events use
    for (int k = 0; k < 4; k++) begin
      used_map = new[MAP_WORDS];
      used_cal = new[256];
      if (!full_load) begin
        case_events[0] = '0;
        $readmemh({dir, $sformatf("events_%0d.hex", k)}, case_events);
        for (int i = 1; i <= int'(case_events[0]); i++) begin
          logic [11:0] a;
          a = map_address(case_events[i][79:0], GRID_BITS);
          used_map[a] = 1'b1;
          if (map_image[k][a][15]) used_cal[map_image[k][a][7:0]] = 1'b1;
        end
      end
      mem_load(k, 0, used_map, full_load);
      mem_load(k, 1, used_cal, full_load);
      if (!loads_checked && k == 2) begin
        for (int a = MAP_WORDS - 1; a >= 0; a--) if (used_map[a] || full_load) begin
          mem_spot_check(k, 0, a, 1);
          break;
        end
        for (int a = 0; a < 256; a++) if (used_cal[a] || full_load) begin
          mem_spot_check(k, 1, a, 1);
          break;
        end
      end
      note($sformatf("lane %0d memories loaded", k));
    end
    loads_checked = 1'b1;
    reg_write(R_LANE_CTRL, 32'(lanes_on));
    reg_write(R_LINK_CTRL, link_ctrl);
    links_on();

    // Cross-check the expected singles with the bench's own computation
    mismatches = 0;
    for (int k = 0; k < 4; k++) begin
      int m;
      case_events[0] = '0;
      case_singles[0] = '0;
      $readmemh({dir, $sformatf("events_%0d.hex", k)}, case_events);
      $readmemh({dir, $sformatf("singles_%0d.hex", k)}, case_singles);
      m = 1;
      for (int i = 1; i <= int'(case_events[0]); i++) begin
        s = expected_single(case_events[i][79:0], k, kind);
        if (kind == KEPT && lanes_on[k] && link_ctrl[k]) begin
          if (m > int'(case_singles[0]) || case_singles[m] !== s) mismatches++;
          m++;
        end
      end
      if (m - 1 != int'(case_singles[0]) && lanes_on[k] && link_ctrl[k]) mismatches++;
      case_expected_taken[k] = longint'(case_singles[0]);
    end
    if (mismatches > 0) fail($sformatf("%s: %0d singles of the case differ from the bench's computation", name, mismatches));

    // Expected pairs
    case_pairs[0] = 'x;
    $readmemh({dir, "pairs.hex"}, case_pairs);
    if ($isunknown(case_pairs[0])) fail($sformatf("%s pairs.hex unreadable", name));
    else for (int i = 1; i <= int'(case_pairs[0]); i++) plan_pair(case_pairs[i], 0, 0);

    // Start every link at the same moment
    t0 = $realtime + 40.0;
    last_start = 0;
    case_frames = 0;
    for (int k = 0; k < 4; k++) begin
      base[k] = link_cycle_at(k, t0);
      case_events[0] = '0;
      $readmemh({dir, $sformatf("events_%0d.hex", k)}, case_events);
      for (int i = 1; i <= int'(case_events[0]); i++) begin
        void'(send_frame_at(k, base[k] + longint'(case_events[i][111:80]), case_events[i][79:0]));
        if (longint'(case_events[i][111:80]) > last_start) last_start = longint'(case_events[i][111:80]);
        case_frames++;
      end
    end
    case_traffic_cycles = last_start + 10;
    case_start = t0;
    note($sformatf("%0d frames over %0d link cycles", case_frames, case_traffic_cycles));
    pins.first_pair_start = -1;
    pins.pairs_timed = 0;
    pins.pair_starts.delete();

    // Measure the forward rate over the middle of the traffic, which is also
    // the window for the power figure. The case offers its singles per link
    // cycle, and the chip forwards them per core cycle.
    if (measure_rate) begin
      $display("FIGURE workload_from_ns %0d", longint'(t0 + 0.2 * case_traffic_cycles * link_period));
      $display("FIGURE workload_to_ns %0d", longint'(t0 + 0.75 * case_traffic_cycles * link_period));
      #((0.2 * case_traffic_cycles) * link_period);
      reg_read(C_FORWARDED, forwarded_a);
      cycle_a = cycle_now();
      #((0.55 * case_traffic_cycles) * link_period);
      reg_read(C_FORWARDED, forwarded_b);
      cycle_b = cycle_now();
      begin
        real rate;
        real offered;
        real offered_core;
        rate = real'(forwarded_b - forwarded_a) / real'(cycle_b - cycle_a);
        note($sformatf("forwarded singles per cycle %0.3f over %0d cycles (%0.1f M singles/s)",
                       rate, cycle_b - cycle_a, rate * 1000.0 / clk_period));
        offered = 0.0;
        for (int k = 0; k < 4; k++) offered += real'(case_expected_taken[k]);
        offered = offered / real'(case_traffic_cycles);
        offered_core = offered * (clk_period / link_period);
        if (link_period == clk_period) note($sformatf("singles offered by the case %0.3f a cycle", offered));
        else note($sformatf("singles offered by the case %0.3f a link cycle, %0.3f a core cycle", offered, offered_core));
        if (rate < 0.97 * offered_core)
          fail($sformatf("forward rate %0.3f singles a cycle, below the offered %0.3f", rate, offered_core));
      end
    end

    drain();
    check_pairs(name);

    // Expected counters
    case_counts[0] = 'x;
    $readmemh({dir, "counts.hex"}, case_counts);
    if ($isunknown(case_counts[0])) fail($sformatf("%s counts.hex unreadable", name));
    else for (int i = 1; i <= int'(case_counts[0]); i++)
      reg_expect(case_counts[i][47:32], case_counts[i][31:0], $sformatf("%s counter", name));
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Workload: four links at full rate, sustained
  task test_workload();
    logic [31:0] value;
    logic [31:0] forwarded_a;
    logic [31:0] forwarded_b;
    longint cycle_a;
    longint cycle_b;
    longint singles;
    real rate;
    real full_rate;
    chip_reset();
    run_case("top_workload", 1'b0, 1'b1);
    singles = 0;
    for (int k = 0; k < 4; k++) begin
    reg_expect(lane_counter(k, L_BUFFER_DROP), 32'h0, $sformatf("lane %0d buffer drops", k));
      reg_read(lane_counter(k, L_TAKEN), value);
      singles += longint'(value);
    end
    reg_read(C_SENT, value);
    if (link_period == clk_period)
      note($sformatf("throughput: %0d singles and %0d pairs in %0d cycles of traffic, %0.3f singles a cycle",
                     singles, value, case_traffic_cycles, real'(singles) / real'(case_traffic_cycles)));
    else
      note($sformatf("throughput: %0d singles and %0d pairs in %0d link cycles of traffic, %0.3f singles a link cycle",
                     singles, value, case_traffic_cycles, real'(singles) / real'(case_traffic_cycles)));

    // Clear every counter while most hold a count from the case
    note("counter clears after traffic");
    clear_counters();
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 6; i++)
        reg_expect(lane_counter(k, i), 32'h0, $sformatf("lane %0d counter %0d after a clear", k, i));
    for (logic [15:0] a = 16'h0060; a <= 16'h0067; a++) reg_expect(a, 32'h0, "counter after a clear");

    // Every event kept: 0.4 singles a link cycle must leave the merge, which
    // is 0.4 a core cycle at equal clocks
    note("full rate with every event kept");
    full_rate = 0.4 * (clk_period / link_period);
    if (link_period != clk_period)
      note($sformatf("links at %0.2f ns offer %0.3f singles a core cycle at full rate, checking the forward rate against that",
                     link_period, full_rate));
    load_directed_all();
    stream_reset_counts();
    stream(700, 4'hF);
    #(150 * 10 * link_period);
    reg_read(C_FORWARDED, forwarded_a);
    cycle_a = cycle_now();
    #(400 * 10 * link_period);
    reg_read(C_FORWARDED, forwarded_b);
    cycle_b = cycle_now();
    rate = real'(forwarded_b - forwarded_a) / real'(cycle_b - cycle_a);
    note($sformatf("forwarded singles per cycle %0.4f over %0d cycles (%0.1f M singles/s, %0.1f M pairs/s)",
                   rate, cycle_b - cycle_a, rate * 1000.0 / clk_period, rate * 250.0 / clk_period));
    if (rate < 0.399 * (clk_period / link_period))
      fail($sformatf("forward rate %0.4f singles a cycle at full link rate, below %0.3f", rate, full_rate));
    drain();
    check_pairs("full rate");
    check_stream_counters("full rate", 4'hF);
    for (int k = 0; k < 4; k++) reg_expect(lane_counter(k, L_BUFFER_DROP), 32'h0, "buffer drops at full rate");
  endtask

  // Saturating coincidence load: pair spacing once the output link is
  // busy, from the first pair that follows its predecessor back to back
  task test_coinc();
    real mean;
    real whole;
    real offered;
    int first;
    int longer;
    int run;
    longint gap;
    chip_reset();
    run_case("top_coinc_saturate", 1'b0);
    offered = real'(case_traffic_cycles) * (link_period / clk_period) / real'(case_pairs[0]);
    if (pins.pair_starts.size() < 20) begin
      fail("too few pairs to time the output link");
      $display("FIGURE pair_cycles 999");
    end else if (offered > 6.0) begin
      coinc_unsaturated(offered);
    end else begin
      // Saturation starts with the first run of 16 pairs back to back, since
      // the pair FIFO fills by only 0.033 pairs a cycle and can run empty for
      // a cycle while it holds one or two
      first = -1;
      longer = 0;
      run = 0;
      for (int i = 1; i < pins.pair_starts.size(); i++) begin
        gap = pins.pair_starts[i] - pins.pair_starts[i - 1];
        if (gap < 6) fail($sformatf("pairs %0d cycles apart on the output link", gap));
        run = (gap == 6) ? run + 1 : 0;
        if (run == 16 && first < 0) first = i - 16;
        if (gap > 6 && first >= 0) begin
          longer++;
          if (longer <= 8) note($sformatf("gap of %0d cycles before pair %0d under saturation", gap, i));
        end
      end
      if (first < 0) first = 0;
      whole = real'(pins.pair_starts[pins.pair_starts.size() - 1] - pins.pair_starts[0]) / real'(pins.pair_starts.size() - 1);
      mean = real'(pins.pair_starts[pins.pair_starts.size() - 1] - pins.pair_starts[first]) /
             real'(pins.pair_starts.size() - 1 - first);
      note($sformatf("%0d pairs: %0.3f cycles a pair over the whole run, %0.3f from pair %0d on, %0d longer gaps",
                     pins.pair_starts.size(), whole, mean, first, longer));
      $display("FIGURE pair_cycles %0.2f", mean);
      if (mean > 6.0) fail($sformatf("mean %0.2f cycles per pair, above 6", mean));
    end
  endtask

  // Slow links offer fewer pairs than the output link carries. The pairs
  // that leave while the traffic lasts must then keep pace with the offered
  // rate, as the workload's forward rate does, and no two may be closer
  // than six cycles.
  task coinc_unsaturated(input real offered);
    longint traffic_end;
    longint gap;
    int last;
    real mean;
    clock_note($sformatf("links at %0.2f ns bound arrivals to %0.2f singles a cycle, so the output link cannot saturate; checking that the pairs leave at the offered %0.2f cycles a pair instead of FIGURE pair_cycles",
                         link_period, 0.4 * (clk_period / link_period), offered));
    traffic_end = longint'((case_start + case_traffic_cycles * link_period - 0.37) / clk_period);
    last = 0;
    for (int i = 1; i < pins.pair_starts.size(); i++) begin
      gap = pins.pair_starts[i] - pins.pair_starts[i - 1];
      if (gap < 6) fail($sformatf("pairs %0d cycles apart on the output link", gap));
      if (pins.pair_starts[i] <= traffic_end) last = i;
    end
    if (last < 20) begin
      fail($sformatf("only %0d pairs left while the traffic lasted", last + 1));
    end else begin
      mean = real'(pins.pair_starts[last] - pins.pair_starts[0]) / real'(last);
      note($sformatf("%0d pairs, %0d of them while the traffic lasted: %0.3f cycles a pair against %0.3f offered",
                     pins.pair_starts.size(), last + 1, mean, offered));
      if (mean > offered / 0.97)
        fail($sformatf("mean %0.3f cycles per pair while the traffic lasted, slower than the offered %0.3f", mean, offered));
    end
  endtask

  // ------------------------------------------------------------------
  // BIST runs with injected memory faults

  // Fault that the SRAM model injects in one BIST run, from the same
  // +mem_faultN=LANE:MEMORY:KIND[:BIT] that the model reads; 0 when there is none
  string memory_names [3] = '{"map", "cal", "buf"};

  function bit bist_fault(input int run, output int lane, output int memory, output string kind);
    string text;
    string fields [4];
    int field;
    lane = -1;
    memory = -1;
    kind = "";
    if (!$value$plusargs($sformatf("mem_fault%0d=%%s", run), text)) return 1'b0;
    field = 0;
    fields = '{"", "", "", ""};
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ":") field++;
      else if (field < 4) fields[field] = {fields[field], string'(text[i])};
    end
    lane = fields[0].atoi();
    memory = (fields[1] == "map") ? 0 : (fields[1] == "cal") ? 1 : (fields[1] == "buf") ? 2 : -1;
    kind = (field == 3) ? {fields[2], " on bit ", fields[3]} : fields[2];
    if (field < 2 || field > 3 || fields[0].len() != 1 || lane > 3 || memory < 0)
      fail($sformatf("bench: cannot read +mem_fault%0d=%s", run, text));
    return 1'b1;
  endfunction

  // Start BIST run number run and wait for done on irq, which IRQ_MASK bit 0
  // must enable. The fail bits must be exactly those of the run's fault.
  // Returns the cycles from the start write's last edge to irq. Both that
  // and the span from the start transfer's chip select to the last edge of
  // the fail bit read must stay within 12,000 cycles.
  task automatic bist_checked_run(input int run, output longint measured);
    realtime t_start;
    realtime t_select;
    longint to_bits;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] fail_bits;
    int lane;
    int memory;
    string kind;
    string what;
    expected = 32'h0;
    what = "without a fault";
    if (bist_fault(run, lane, memory, kind) && memory >= 0 && lane >= 0) begin
      expected = 32'h1 << (3 * lane + memory);
      what = $sformatf("with lane %0d %s faulted (%s)", lane, memory_names[memory], kind);
    end
    t_select = (spi_cs_rise + 100.0 > $realtime) ? spi_cs_rise + 100.0 : $realtime;
    reg_write(R_BIST_CTRL, 32'h1);
    t_start = spi_last_edge;
    while (pins.irq !== 1'b1 && $realtime < t_start + 200000.0) #(clk_period);
    measured = longint'(($realtime - t_start) / clk_period);
    if (pins.irq !== 1'b1) fail($sformatf("BIST run %0d: no done interrupt within 200 us", run));
    reg_read(R_BIST_FAIL, fail_bits);
    to_bits = longint'((spi_last_edge - t_select) / clk_period);
    reg_read(R_BIST_STATUS, value);
    note($sformatf("BIST run %0d %s: %0d cycles to done, %0d from the start transfer to the fail bits read",
                   run, what, measured, to_bits));
    note($sformatf("BIST run %0d: BIST_STATUS 0x%01h, BIST_FAIL 0x%03h (bit 3k+m: lane k, memory m = map, cal, buf), expected 0x%03h",
                   run, value, fail_bits, expected));
    if (to_bits > 12000) fail($sformatf("BIST run %0d: fail bits read %0d cycles after the start transfer, above 12,000", run, to_bits));
    if (fail_bits !== expected) fail($sformatf("BIST run %0d %s: BIST_FAIL 0x%03h, expected 0x%03h", run, what, fail_bits, expected));
    if (value !== ((expected == 0) ? 32'h9 : 32'h1))
      fail($sformatf("BIST run %0d %s: BIST_STATUS 0x%08h", run, what, value));
    if (measured > 12000) fail($sformatf("BIST run %0d takes %0d cycles, above 12,000", run, measured));
    reg_write(R_IRQ_STATUS, 32'h1);
  endtask

  // BIST runs alone, for the final netlists: +bist_runs runs, each faulted
  // as its +mem_faultN says
  task test_bist_run();
    int runs;
    longint measured;
    if (!$value$plusargs("bist_runs=%d", runs)) runs = 1;
    chip_reset();
    reg_write(R_IRQ_MASK, 32'h1);
    for (int run = 1; run <= runs; run++) bist_checked_run(run, measured);
  endtask

  // Memory BIST
  task test_bist();
    int id_a;
    int id_b;
    realtime t_start;
    realtime t_done;
    logic [31:0] value;
    logic [31:0] bist_cycles;
    logic [31:0] rdata_lo;
    logic [31:0] rdata_hi;
    longint measured;
    int lane;
    int memory;
    string kind;
    chip_reset();
    load_directed_all();

    // Refuse a start while a coincidence backlog waits in the buffers. Dense
    // slots offer 0.2 pairs a link cycle, and the singles of a backlog that
    // the links can't build are held back by a long hold-off instead.
    note("BIST start with singles in flight");
    enable_all();
    stream_reset_counts();
    if (0.2 * (clk_period / link_period) > 1.0 / 6.0) begin
      stream(1000, 4'hF, 600, 10, 1'b1);
    end else begin
      clock_note($sformatf("links at %0.2f ns bound arrivals to %0.3f pairs a cycle, under the output link's one in six, so no backlog builds at the link rate; holding 600 singles back with a hold-off of 4,095 cycles and link 3 silent instead",
                           link_period, 0.2 * (clk_period / link_period)));
      set_register(R_HOLDOFF, 4095);
      stream(200, 4'b0111, 600, 10, 1'b1);
    end
    while (!links_idle()) #(100.0);
    reg_write(R_LANE_CTRL, 32'h0);
    reg_write(R_BIST_CTRL, 32'h1);
    t_start = spi_last_edge;
    reg_read(R_STATUS, value);
    if (value[1] || (value[6] && value[5:2] == 4'h0))
      fail($sformatf("STATUS 0x%08h after a start with singles in flight", value));
    reg_expect(R_BIST_STATUS, 32'h4, "BIST_STATUS after a start with singles in flight");
    reg_expect(R_IRQ_STATUS, 32'h2, "IRQ_STATUS after a refused start");

    // Let the backlog go and wait for an idle chip
    reg_write(R_LANE_CTRL, 32'hF);
    if (set_holdoff != 256) set_register(R_HOLDOFF, 256);
    drain();
    check_pairs("refused BIST start");
    reg_expect(C_PAIR_DROPS, 32'h0, "pair FIFO drops with a backlog");
    reg_expect(C_SENT, 32'(stream_pairs), "pairs sent with a backlog");
    reg_write(R_LANE_CTRL, 32'h0);
    reg_write(R_LINK_CTRL, 32'h0);
    links_off();
    reg_write(R_IRQ_STATUS, 32'hFF);

    // Runs with an injected memory fault, then the run below without one
    reg_write(R_IRQ_MASK, 32'h1);
    for (int run = 1; bist_fault(run, lane, memory, kind); run++) bist_checked_run(run, measured);

    // rst_n in the middle of a run resets the controller with the rest of
    // the chip, so the status reads its reset value and a start is taken
    note("rst_n in the middle of a BIST run");
    reg_write(R_BIST_CTRL, 32'h1);
    cycles(2000);
    reg_expect(R_BIST_STATUS, 32'h2, "BIST_STATUS while a run goes on");
    reset_pulse();
    settings_to_reset_values();
    spi_cs_rise = $realtime;
    reg_expect(R_BIST_STATUS, 32'h0, "BIST_STATUS after rst_n in the middle of a run");
    reg_expect(R_STATUS, 32'h40, "STATUS after rst_n in the middle of a BIST run");
    reg_write(R_IRQ_MASK, 32'h1);
    begin
      logic [47:0] word;
      mem_read_word(2, 1, 8'h12, word);
      rdata_hi = {16'h0, word[47:32]};
      rdata_lo = word[31:0];
    end

    // Run BIST and time it on irq
    note("BIST run");
    reg_write(R_IRQ_MASK, 32'h1);
    reg_write(R_BIST_CTRL, 32'h1);
    t_start = spi_last_edge;
    reg_read(R_BIST_STATUS, value);
    if (value[1:0] !== 2'b10) fail($sformatf("BIST_STATUS 0x%08h while BIST runs", value));
    reg_read(R_STATUS, value);
    if (!value[1]) fail($sformatf("STATUS 0x%08h does not show BIST running", value));
    reg_write(R_MEM_READ, 32'h0);
    reg_write(R_MEM_WDATA_LO, 32'h12345678);
    reg_expect(R_IRQ_STATUS, 32'h4, "IRQ_STATUS after memory accesses during BIST");
    reg_expect(R_MEM_RDATA_LO, rdata_lo, "MEM_RDATA_LO after a refused read");
    reg_expect(R_MEM_RDATA_HI, rdata_hi, "MEM_RDATA_HI after a refused read");
    reg_expect(R_MEM_ADDR, 32'h12, "MEM_ADDR after refused accesses");
    // Poll irq every cycle, with a time-out; disable fork would also stop the link transmitters
    t_done = 0;
    while (pins.irq !== 1'b1 && $realtime < t_start + 200000.0) #(clk_period);
    t_done = $realtime;
    if (pins.irq !== 1'b1) fail("no BIST done interrupt within 200 us");
    measured = longint'((t_done - t_start) / clk_period);
    reg_read(R_BIST_CYCLES, bist_cycles);
    note($sformatf("BIST_CYCLES %0d, %0d cycles from the start write's last edge to irq", bist_cycles, measured));
    if (longint'(bist_cycles) > measured || longint'(bist_cycles) < measured - 20)
      fail($sformatf("BIST_CYCLES %0d against %0d measured at the pins", bist_cycles, measured));
    $display("FIGURE bist_cycles %0d", (longint'(bist_cycles) > measured) ? longint'(bist_cycles) : measured);
    if (measured > 12000) fail($sformatf("BIST takes %0d cycles, above 12,000", measured));
    reg_expect(R_BIST_STATUS, 32'h9, "BIST_STATUS after the run");
    reg_expect(R_BIST_FAIL, 32'h0, "BIST_FAIL after the run");
    reg_expect(R_IRQ_STATUS, 32'h5, "IRQ_STATUS after the run");
    reg_write(R_IRQ_STATUS, 32'h1);
    cycles(10);
    if (pins.irq !== 1'b0) fail("irq stays high after clearing BIST done");
    reg_expect(R_IRQ_STATUS, 32'h4, "IRQ_STATUS after clearing bit 0");
    reg_read(R_STATUS, value);
    if (value[1]) fail("STATUS shows BIST running after done");

    // Reload and run traffic
    note("traffic after BIST and reload");
    load_directed_all();
    mem_spot_check(3, 1, 8'h13, 1);
    clear_stream_counters();
    enable_all();
    stream_reset_counts();
    stream(120, 4'hF);
    drain();
    check_pairs("after BIST");
    check_stream_counters("after BIST", 4'hF);
    for (int k = 0; k < 4; k++) reg_expect(lane_counter(k, L_BUFFER_DROP), 32'h0, "buffer drops after BIST");
  endtask

  // Registers, SPI protocol and its resets
  task test_spi();
    logic [31:0] value;
    logic [31:0] pattern;
    int id_a;
    int id_b;
    logic [15:0] rw_address [13] = '{R_LANE_CTRL, R_LINK_CTRL, R_ENERGY_WIN, R_COINC_WIN, R_RETENTION, R_HOLDOFF,
                                     R_SYNC_GUARD, R_WIN_IDLE, R_IRQ_MASK, R_MEM_CTRL, R_MEM_ADDR, R_MEM_WDATA_HI,
                                     R_MEM_WDATA_LO};
    logic [31:0] rw_mask [13] = '{32'hF, 32'hFF, 32'h03FF03FF, 32'hFFFF, 32'hFFFF, 32'hFFF, 32'hFFF, 32'h1FFF,
                                  32'hFF, 32'h113, MEM_ADDR_MASK, 32'hFFFF, 32'hFFFFFFFF};
    logic [31:0] rw_reset [13] = '{32'h0, 32'h0, ENERGY_WIN_RESET, 32'd48, 32'd400, 32'd256, SYNC_GUARD_RESET, 32'd1024,
                                   32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    chip_reset();

    // First transfer 100 ns after rst_n rises
    note("first transfer after reset");
    reg_write(R_HOLDOFF, 32'h321);
    reg_expect(R_HOLDOFF, 32'h321, "HOLDOFF written by the first transfer");
    reg_expect(R_ID, PART_ID, "ID");

    // Reset values
    note("reset values");
    chip_reset();
    foreach (rw_address[i]) reg_expect(rw_address[i], rw_reset[i], "reset value");
    reg_expect(R_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    reg_expect(R_STATUS, 32'h40, "STATUS after reset");
    reg_expect(R_MEM_RDATA_LO, 32'h0, "MEM_RDATA_LO reset value");
    reg_expect(R_MEM_RDATA_HI, 32'h0, "MEM_RDATA_HI reset value");
    reg_expect(R_BIST_STATUS, 32'h0, "BIST_STATUS reset value");
    reg_expect(R_BIST_FAIL, 32'h0, "BIST_FAIL reset value");
    reg_expect(R_BIST_CYCLES, 32'h0, "BIST_CYCLES reset value");
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 6; i++) reg_expect(lane_counter(k, i), 32'h0, "lane counter reset value");
    for (logic [15:0] a = 16'h0060; a <= 16'h0067; a++) reg_expect(a, 32'h0, "counter reset value");
    if (pins.irq !== 1'b0) fail("irq high after reset");
    reset_energy_window();

    // Every RW register, all ones and a pattern
    note("read back of RW registers");
    foreach (rw_address[i]) begin
      reg_write(rw_address[i], 32'hFFFFFFFF);
      reg_expect(rw_address[i], rw_mask[i], "RW register written with all ones");
      pattern = $urandom();
      reg_write(rw_address[i], pattern);
      reg_expect(rw_address[i], pattern & rw_mask[i], "RW register written with a pattern");
      if (rw_address[i] == R_MEM_CTRL) reg_write(R_MEM_CTRL, 32'h0);
      if (rw_address[i] == R_LINK_CTRL) reg_write(R_LINK_CTRL, 32'h0);
    end
    foreach (rw_address[i]) reg_write(rw_address[i], rw_reset[i]);
    settings_to_reset_values();

    // Read-only and unlisted addresses
    reg_write(R_ID, 32'h0);
    reg_expect(R_ID, PART_ID, "ID after a write");
    reg_write(R_BIST_CYCLES, 32'hFFFF);
    reg_expect(R_BIST_CYCLES, 32'h0, "BIST_CYCLES after a write");
    reg_write(16'h0009, 32'hFFFFFFFF);
    reg_write(16'h0046, 32'hFFFFFFFF);
    foreach (rw_address[i]) reg_expect(rw_address[i], rw_reset[i], "RW register after writes to unlisted addresses");
    reg_expect(16'h0009, 32'h0, "unlisted address 0x0009");
    reg_expect(16'h0013, 32'h0, "unlisted address 0x0013");
    reg_expect(16'h0046, 32'h0, "unlisted address 0x0046");
    reg_expect(16'h0068, 32'h0, "unlisted address 0x0068");
    reg_expect(16'hFFFF, 32'h0, "unlisted address 0xFFFF");

    // Unknown command, short and long transfers
    note("commands and transfer lengths");
    spi_transfer(56, {8'h03, R_HOLDOFF, 32'h00000ABC, 8'h00}, value);
    reg_expect(R_HOLDOFF, 32'd256, "HOLDOFF after an unknown command");
    spi_transfer(55, {8'h02, R_HOLDOFF, 32'h00000ABC, 8'h00}, value);
    reg_expect(R_HOLDOFF, 32'd256, "HOLDOFF after a transfer cut at 55 bits");
    spi_transfer(30, {8'h02, R_HOLDOFF, 32'h00000ABC, 8'h00}, value);
    reg_expect(R_HOLDOFF, 32'd256, "HOLDOFF after a transfer cut at 30 bits");
    spi_transfer(61, {8'h02, R_HOLDOFF, 32'h00000ABC, 8'h55}, value);
    reg_expect(R_HOLDOFF, 32'hABC, "HOLDOFF after a transfer with 5 extra bits");
    spi_transfer(70, {8'h02, R_HOLDOFF, 32'h00000ABD, 8'h55}, value);
    reg_expect(R_HOLDOFF, 32'hABD, "HOLDOFF after a write of 70 bits");
    spi_transfer(68, {8'h0B, R_ID, 8'h00, 32'h0}, value);
    if (value !== PART_ID) fail($sformatf("ID read in a transfer of 68 bits gives 0x%08h", value));
    set_register(R_HOLDOFF, 32'd256);

    // Minimum chip select timing: rise 50 ns after the last edge, high 100 ns
    note("minimum chip select timing");
    reg_write(R_COINC_WIN, 32'h1234, 50.0);
    reg_write(R_RETENTION, 32'h2345, 50.0);
    reg_write(R_SYNC_GUARD, 32'h0456, 50.0);
    reg_expect(R_COINC_WIN, 32'h1234, "COINC_WIN after a minimum-time write");
    reg_expect(R_RETENTION, 32'h2345, "RETENTION after a minimum-time write");
    reg_expect(R_SYNC_GUARD, 32'h0456, "SYNC_GUARD after a minimum-time write");
    set_register(R_COINC_WIN, 48);
    set_register(R_RETENTION, 400);
    set_register(R_SYNC_GUARD, SYNC_GUARD_RESET);

    // Memory access with auto-increment at minimum spacing: exactly one access each
    note("memory access");
    reg_write(R_MEM_CTRL, 32'h100);
    reg_write(R_MEM_ADDR, 32'd100);
    for (int i = 0; i < 4; i++) begin
      map_image[0][100 + i] = 16'hA000 + 16'(i * 16'h0111);
      reg_write(R_MEM_WDATA_LO, {16'hFFFF, map_image[0][100 + i]}, 50.0);
    end
    reg_expect(R_MEM_ADDR, 32'd104, "MEM_ADDR after four writes");
    mem_spot_check(0, 0, 100, 4);
    cal_image[3][255] = 48'hBEEF_1234_5678;
    mem_write_word(3, 1, 255, cal_image[3][255]);
    cal_image[3][0] = 48'h0102_0304_0506;
    mem_write_word(3, 1, 0, cal_image[3][0]);
    mem_spot_check(3, 1, 255, 1);
    reg_write(R_MEM_CTRL, 32'h113);
    reg_write(R_MEM_ADDR, 32'd0);
    reg_write(R_MEM_READ, 32'h0);
    reg_expect(R_MEM_RDATA_HI, 32'h0102, "MEM_RDATA_HI of calibration word 0");
    reg_expect(R_MEM_RDATA_LO, 32'h03040506, "MEM_RDATA_LO of calibration word 0");
    reg_expect(R_MEM_ADDR, 32'd1, "MEM_ADDR after a read");
    reg_write(R_MEM_CTRL, 32'h0);
    map_image[1][MAP_WORDS - 1] = 16'h8765;
    mem_write_word(1, 0, MAP_WORDS - 1, {32'h0, map_image[1][MAP_WORDS - 1]});
    mem_spot_check(1, 0, MAP_WORDS - 1, 1);

    // Status, mask and irq
    note("interrupt status and mask");
    load_directed_all();
    reg_write(R_LANE_CTRL, 32'h1);
    links_on();
    reg_write(R_BIST_CTRL, 32'h1);
    reg_expect(R_BIST_STATUS, 32'h4, "BIST_STATUS after a refused start");
    reg_expect(R_IRQ_STATUS, 32'h2, "IRQ_STATUS after a refused start");
    if (pins.irq !== 1'b0) fail("irq high with IRQ_MASK 0");
    reg_write(R_LINK_CTRL, 32'h1);
    begin
      logic [79:0] ev;
      ev = directed_event(KEPT, 250, module_time($realtime));
      void'(send_frame(0, 5, ev));
      void'(send_frame(0, 9, ev));
      void'(send_frame(0, 30, ev));
    end
    cycles(80);
    reg_expect(R_IRQ_STATUS, 32'hA, "IRQ_STATUS after a framing error");
    reg_expect(lane_counter(0, L_FRAMING), 32'h1, "link 0 framing errors");
    reg_expect(lane_counter(0, L_ACCEPTED), 32'h2, "lane 0 events accepted around a framing error");
    reg_write(R_IRQ_MASK, 32'h8);
    cycles(10);
    if (pins.irq !== 1'b1) fail("irq low with IRQ_MASK 0x08 and status 0x0A");
    reg_write(R_IRQ_MASK, 32'h4);
    cycles(10);
    if (pins.irq !== 1'b0) fail("irq high with IRQ_MASK 0x04 and status 0x0A");
    reg_write(R_IRQ_MASK, 32'h2);
    reg_write(R_IRQ_STATUS, 32'h0);
    reg_expect(R_IRQ_STATUS, 32'hA, "IRQ_STATUS after writing 0");
    reg_write(R_IRQ_STATUS, 32'h8);
    reg_expect(R_IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing bit 3");
    if (pins.irq !== 1'b1) fail("irq low with IRQ_MASK 0x02 and status 0x02");
    reg_write(R_IRQ_STATUS, 32'hFF);
    cycles(10);
    reg_expect(R_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing all");
    if (pins.irq !== 1'b0) fail("irq high after clearing all");

    // Counter clear
    reg_write(lane_counter(0, L_FRAMING), 32'h5);
    reg_expect(lane_counter(0, L_FRAMING), 32'h0, "framing errors after a clear");
    reg_write(lane_counter(0, L_ACCEPTED), 32'h0);
    reg_expect(lane_counter(0, L_ACCEPTED), 32'h0, "events accepted after a clear");
    drain();
    pins.got_pairs.delete();
    pins.got_cycles.delete();

    // Clear meeting increments: link 0 sends every 10 link cycles while the
    // clear lands at 13 different moments of the frame period
    note("counter clears under traffic");
    for (int j = 0; j < 13; j++) begin
      realtime t_edge;

      int after_max;
      int after_min;
      int ids [$];
      logic [79:0] ev;
      t_edge = $realtime + 100.0 + spi_lead + 55 * spi_period;
      ev = directed_event(KEPT, 250, module_time($realtime));
      for (int f = 0; f < 12; f++)
        ids.push_back(send_frame_at(0, link_cycle_at(0, t_edge - 600.0 * link_scale + j * 7.7 * link_scale + f * 100.0 * link_scale), ev));
      reg_write(lane_counter(0, L_ACCEPTED), 32'h0);
      while (!links_idle()) #(100.0);
      cycles(40);
      after_min = 0;
      after_max = 0;
      foreach (ids[f]) begin
        if (frame_end_time[ids[f]] > t_edge + 150.0) after_min++;
        if (frame_end_time[ids[f]] + 120.0 > t_edge) after_max++;
      end
      reg_expect_range(lane_counter(0, L_ACCEPTED), after_min, after_max, $sformatf("events accepted after clear %0d", j));
      reg_write(lane_counter(0, L_ACCEPTED), 32'h0);
    end

    // Status clear meeting a set: framing errors every few cycles across the clear
    begin
      logic [79:0] ev;
      realtime t_edge;
      ev = directed_event(KEPT, 250, module_time($realtime));
      t_edge = $realtime + 100.0 + spi_lead + 55 * spi_period;
      for (int f = 0; f < 40; f++) void'(send_frame_at(0, link_cycle_at(0, t_edge - 200.0 * link_scale + f * 20.0 * link_scale), ev));
      reg_write(R_IRQ_STATUS, 32'h8);
      while (!links_idle()) #(100.0);
      cycles(20);
      reg_expect(R_IRQ_STATUS, 32'h8, "framing error status set again after a clear under errors");
      reg_write(R_IRQ_STATUS, 32'hFF);
    end
    reg_write(R_LANE_CTRL, 32'h0);
    reg_write(R_LINK_CTRL, 32'h0);
    drain();
    pins.got_pairs.delete();
    pins.got_cycles.delete();

    // Calibration word rewritten under traffic
    test_calibration_rewrite();

    // rst_n rising in the middle of a transfer: the rest is ignored
    note("reset release during a transfer");
    reset_assert();
    #(200.0);
    fork
      spi_transfer(56, {8'h02, R_HOLDOFF, 32'h00000777, 8'h00}, value);
      begin
        #(spi_lead + 20.5 * spi_period);
        reset_release();
      end
    join
    settings_to_reset_values();
    reg_expect(R_HOLDOFF, 32'd256, "HOLDOFF after a write that began in reset");

    // rst_n pulse inside a transfer
    fork
      spi_transfer(56, {8'h02, R_HOLDOFF, 32'h00000778, 8'h00}, value);
      begin
        #(spi_lead + 40.2 * spi_period);
        reset_pulse();
      end
    join
    reg_expect(R_HOLDOFF, 32'd256, "HOLDOFF after a write cut by a reset pulse");
    reg_write(R_HOLDOFF, 32'h779);
    reg_expect(R_HOLDOFF, 32'h779, "HOLDOFF after the next write");
  endtask

  // Events at both ends of the reset energy window on lane 0, each with a
  // partner on lane 2, so that a kept single leaves in a pair and a rejected
  // one leaves nothing. ENERGY_WIN must not have been written since reset.
  task reset_energy_window();
    int energy [4];
    bit kept [4];
    int unsigned ts;
    logic [79:0] ev;
    logic [79:0] partner;
    logic [41:0] s;
    logic [41:0] s_partner;
    logic [41:0] s_open;
    int kind;
    int kind_partner;
    int id_a;
    int id_b;
    energy = '{E_LOW_RESET - 1, E_LOW_RESET, E_HIGH_RESET, E_HIGH_RESET + 1};
    kept = '{1'b0, 1'b1, 1'b1, 1'b0};
    note($sformatf("reset energy window of release %s: energies %0d, %0d, %0d and %0d on lane 0",
                   RELEASE, energy[0], energy[1], energy[2], energy[3]));
    load_directed(0);
    load_directed(2);
    enable_all(4'b0101, 4'b0101);

    // Send each event 400 ns after the last, far beyond W and R
    for (int i = 0; i < 4; i++) begin
      ts = (module_time($realtime + 200.0) - 600) & TS_MASK;

      // Equal corner sums address map word {16, 16}, and its gain of one half gives energy = total / 2
      ev = make_event(150, 150, 150, 150, 2 * energy[i] - 600, ts);
      partner = directed_event(KEPT, 260, (ts + 4) & TS_MASK);
      void'(single_of(ev, 0, map_image[0][SHAPE_ADDRESS], cal_image[0][8'h10], 0, 1023, s_open));
      s = expected_single(ev, 0, kind);
      s_partner = expected_single(partner, 2, kind_partner);
      if (int'(s_open[21:12]) != energy[i] || kind != (kept[i] ? KEPT : ENERGY_REJECT) || kind_partner != KEPT)
        fail($sformatf("bench: window event %0d has energy %0d and outcome %0d", i, s_open[21:12], kind));
      id_a = send_frame_at(0, link_cycle_at(0, $realtime + 200.0), ev);
      id_b = send_frame_at(2, link_cycle_at(2, $realtime + 200.0), partner);
      if (kept[i]) plan_pair(make_pair(s, s_partner, 1'b0, 1'b0, epoch), id_a, id_b);
      #(400.0);
    end
    drain();
    check_pairs("reset energy window");
    reg_expect(lane_counter(0, L_ACCEPTED), 32'd4, "lane 0 events at the reset energy window's ends");
    reg_expect(lane_counter(0, L_ENERGY_REJECT), 32'd2, "lane 0 energy rejects at the reset energy window's ends");
    reg_expect(lane_counter(0, L_TAKEN), 32'd2, "lane 0 singles taken at the reset energy window's ends");
    reg_expect(lane_counter(2, L_TAKEN), 32'd4, "lane 2 singles taken beside the reset energy window's ends");
    reg_expect(C_PAIRS, 32'd2, "pairs at the reset energy window's ends");
    reg_expect(R_ENERGY_WIN, ENERGY_WIN_RESET, "ENERGY_WIN after traffic without a write");

    // Leave with the links stopped and the counters at 0
    reg_write(R_LANE_CTRL, 32'h0);
    reg_write(R_LINK_CTRL, 32'h0);
    links_off();
    for (int k = 0; k <= 2; k += 2) begin
      reg_write(lane_counter(k, L_ACCEPTED), 32'h0);
      reg_write(lane_counter(k, L_TAKEN), 32'h0);
    end
    reg_write(lane_counter(0, L_ENERGY_REJECT), 32'h0);
    reg_write(C_FORWARDED, 32'h0);
    reg_write(C_PAIRS, 32'h0);
    reg_write(C_SENT, 32'h0);
  endtask

  // Rewrite one calibration word while its crystal is in use
  task test_calibration_rewrite();
    logic [47:0] old_word;
    logic [47:0] new_word;
    logic [41:0] s_old;
    logic [41:0] s_new;
    logic [41:0] s_partner;
    int kind;
    int ids [$];
    logic [79:0] events [$];
    int seen_new;
    int seen_old_after_new;
    int unmatched;
    note("calibration word rewritten under traffic");
    load_directed(0);
    load_directed(2);
    old_word = {16'h8000, 14'(10), 6'd20, 6'd40, 6'd50};
    new_word = {16'h8C00, 14'(-10), 6'd45, 6'd50, 6'd60};
    mem_write_word(0, 1, 8'h10, old_word);
    reg_write(R_MEM_CTRL, 32'h10);
    reg_write(R_MEM_ADDR, 32'h10);
    enable_all(4'b0101, 4'b0101);
    cycles(20);

    // Lanes 0 and 2 in coincidence every 20 link cycles for about 25 us
    begin
      longint s0;
      longint s2;
      realtime t;
      s0 = link_cycle_at(0, $realtime + 50.0);
      s2 = link_cycle_at(2, $realtime + 50.0);
      for (int n = 0; n < 125; n++) begin
        int unsigned ts;
        logic [79:0] ev;
        logic [79:0] partner;
        t = $realtime + 50.0 + n * 200.0 * link_scale;
        ts = (module_time(t) - 600) & TS_MASK;
        ev = directed_event(KEPT, 200 + (n % 90), ts);
        partner = directed_event(KEPT, 260, ts);
        events.push_back(ev);
        ids.push_back(send_frame_at(0, s0 + 20 * n, ev));
        void'(send_frame_at(2, s2 + 20 * n, partner));
      end
    end
    // Keep the write's end as far before the traffic's end as at 10 ns links,
    // since the SPI transfers take the same time at every clock
    #(9000.0 - 125 * 200.0 * (1.0 - link_scale));
    reg_write(R_MEM_WDATA_HI, {16'h0, new_word[47:32]});
    #(3000.0);
    reg_write(R_MEM_WDATA_LO, new_word[31:0]);
    cal_image[0][8'h10] = new_word;
    drain();

    // Every lane 0 single is the old or the new word's, and old never follows new
    seen_new = 0;
    seen_old_after_new = 0;
    unmatched = 0;
    foreach (pins.got_pairs[i]) begin
      logic [41:0] a;
      logic [41:0] b;
      bit found;
      a = pins.got_pairs[i][87:46];
      b = pins.got_pairs[i][45:4];
      found = 1'b0;
      foreach (events[n]) begin
        void'(single_of(events[n], 0, map_image[0][SHAPE_ADDRESS], old_word, set_e_low, set_e_high, s_old));
        void'(single_of(events[n], 0, map_image[0][SHAPE_ADDRESS], new_word, set_e_low, set_e_high, s_new));
        if (a === s_old) begin
          found = 1'b1;
          if (seen_new > 0) seen_old_after_new++;
        end else if (a === s_new) begin
          found = 1'b1;
          seen_new++;
        end
      end
      if (!found) begin
        unmatched++;
        fail($sformatf("lane 0 single matches neither calibration word: %s", pair_text(pins.got_pairs[i])));
      end
      if (b[1:0] != 2'd2) fail("partner of a lane 0 single is not from lane 2");
    end
    note($sformatf("%0d pairs, %0d with the new word", pins.got_pairs.size(), seen_new));
    if (pins.got_pairs.size() != 125) fail($sformatf("%0d pairs in the calibration rewrite, expected 125", pins.got_pairs.size()));
    if (seen_new == 0 || seen_new == 125) fail("the rewrite did not fall inside the traffic");
    if (seen_old_after_new > 0) fail($sformatf("%0d singles with the old word after one with the new", seen_old_after_new));
    pins.got_pairs.delete();
    pins.got_cycles.delete();
    plans.delete();
    load_directed(0);
    reg_write(R_LANE_CTRL, 32'h0);
    reg_write(R_LINK_CTRL, 32'h0);
  endtask

  // Framing errors, link enables and a link soft reset under traffic
  task test_link();
    int id_a;
    int id_b;
    logic [79:0] ev;
    logic [41:0] s;
    int kind;
    realtime t_edge;
    realtime t_release;
    chip_reset();
    load_directed_all();
    enable_all();

    // Frames cut by a new frame at bytes 1, 5 and 9 of link 1
    note("framing errors");
    stream_reset_counts();
    for (int cut = 1; cut <= 9; cut += 4) begin
      int unsigned ts;
      longint c1;
      longint c3;
      logic [79:0] lost;
      logic [79:0] kept_event;
      logic [79:0] partner;
      int id1;
      int id3;
      ts = (module_time($realtime + 200.0) - 600) & TS_MASK;
      lost = directed_event(KEPT, 270, ts);
      kept_event = directed_event(KEPT, 280, (ts + 1000) & TS_MASK);
      partner = directed_event(KEPT, 290, (ts + 1003) & TS_MASK);
      c1 = link_cycle_at(1, $realtime + 200.0);
      c3 = link_cycle_at(3, $realtime + 200.0);
      void'(send_frame_at(1, c1, lost));
      id1 = send_frame_at(1, c1 + cut, kept_event);
      void'(send_frame_at(3, c3, directed_event(KEPT, 290, ts & TS_MASK)));
      id3 = send_frame_at(3, c3 + cut + 40, partner);
      plan_pair(make_pair(expected_single(kept_event, 1, kind), expected_single(partner, 3, kind), 1'b0, 1'b0, epoch), id1, id3);
      #(2000.0);
    end
    drain();
    check_pairs("framing errors");
    reg_expect(lane_counter(1, L_FRAMING), 32'd3, "link 1 framing errors");
    reg_expect(lane_counter(1, L_ACCEPTED), 32'd3, "lane 1 events accepted");
    reg_expect(lane_counter(3, L_ACCEPTED), 32'd6, "lane 3 events accepted");
    reg_expect(lane_counter(3, L_FRAMING), 32'd0, "link 3 framing errors");
    reg_expect(R_IRQ_STATUS, 32'h8, "IRQ_STATUS after framing errors");

    // A frame cut by a new frame at its last byte, on every link: the partial
    // frame must not complete as an event
    note("frames cut at their last byte");
    clear_counters();
    for (int k = 0; k < 4; k++) begin
      longint c;
      c = link_cycle_at(k, $realtime + 100.0 + 37.0 * k);
      void'(send_frame_at(k, c, directed_event(MAP_REJECT, 300, module_time($realtime))));
      void'(send_frame_at(k, c + 9, directed_event(MAP_REJECT, 300, module_time($realtime))));
    end
    drain();
    for (int k = 0; k < 4; k++) begin
      reg_expect(lane_counter(k, L_FRAMING), 32'd1, $sformatf("link %0d framing errors after a cut at byte 9", k));
      reg_expect(lane_counter(k, L_ACCEPTED), 32'd1, $sformatf("lane %0d events after a cut at byte 9", k));
      reg_expect(lane_counter(k, L_MAP_REJECT), 32'd1, $sformatf("lane %0d map rejects after a cut at byte 9", k));
    end

    // A disabled link ignores its frames
    note("link enable");
    reg_write(R_LINK_CTRL, 32'hD);
    clear_counters();
    stream_reset_counts();
    stream(20, 4'hF);
    drain();
    plans.delete();
    reg_expect(lane_counter(1, L_ACCEPTED), 32'd0, "lane 1 events accepted with link 1 disabled");
    reg_expect(lane_counter(0, L_ACCEPTED), 32'd20, "lane 0 events accepted with link 1 disabled");
    reg_expect(C_PAIRS, 32'd10, "pairs with link 1 disabled");
    pins.got_pairs.delete();
    pins.got_cycles.delete();
    reg_write(R_LINK_CTRL, 32'hF);

    // Soft reset of link 1 in mid-traffic while the others run
    note("link soft reset under traffic");
    clear_counters();
    stream_reset_counts();
    stream(400, 4'hF);
    #(10000.0);
    t_edge = $realtime + 100.0 + spi_lead + 55 * spi_period;
    reg_write(R_LINK_CTRL, 32'h2F);
    #(3000.0);
    t_release = $realtime + 100.0 + spi_lead + 55 * spi_period;
    reg_write(R_LINK_CTRL, 32'h0F);
    while (!links_idle()) #(100.0);
    foreach (plans[i]) begin
      bit touches_link1;
      touches_link1 = (plans[i].pair[47:46] == 2'd1);
      if (touches_link1 && frame_end_time[plans[i].frame_a] > t_edge - 100.0 && frame_start_time[plans[i].frame_a] < t_release + 150.0)
        plans[i].optional = 1'b1;
    end
    drain();
    check_pairs("link soft reset");
    reg_expect(lane_counter(1, L_FRAMING), 32'd0, "link 1 framing errors after soft reset");
    for (int k = 0; k < 4; k++) begin
      if (k != 1) reg_expect(lane_counter(k, L_ACCEPTED), 32'(stream_frames[k]), $sformatf("lane %0d events during link 1 soft reset", k));
      reg_expect(lane_counter(k, L_BUFFER_DROP), 32'd0, "buffer drops during link soft reset");
    end
    begin
      int lost_min;
      int lost_max;
      lost_min = 0;
      lost_max = 0;
      foreach (stream_ids[i]) begin
        int id;
        id = stream_ids[i];
        if (frame_link[id] == 1) begin
          if (frame_start_time[id] > t_edge + 150.0 && frame_end_time[id] < t_release) lost_min++;
          if (frame_end_time[id] > t_edge - 50.0 && frame_start_time[id] < t_release + 150.0) lost_max++;
        end
      end
      reg_expect_range(lane_counter(1, L_ACCEPTED), stream_frames[1] - lost_max, stream_frames[1] - lost_min,
                       "lane 1 events across its soft reset");
    end
    reg_expect(C_LATE, 32'h0, "late singles during link soft reset");
  endtask

  // Test mode puts clk on the link receivers and the SPI shift logic.
  // test_mode is static, so it changes only while rst_n is low, and no
  // register can be set in test mode because the SPI shift logic then runs
  // on clk. Each link in turn gets frames with a framing error clocked by
  // clk, with its own link clock stopped, and every output must stay known
  // and idle: no pair, irq low with every interrupt masked, and spi_miso low
  // with chip select high. The chip then leaves test mode through a reset
  // and must read its reset values. LINK_CTRL keeps its reset value of 0 in
  // test mode, so the receivers drop these frames, and no output of the RTL
  // shows whether a receiver's flops get clk. Only the scan shift check of
  // the final netlist, with the link clocks held at 0, clocks them there.
  task test_mode_links();
    int bad;
    note("link receivers on clk in test mode");
    links_off();
    pins.rx_enable = 1'b0;
    test_mode_reset(1'b1);
    bad = 0;
    for (int k = 0; k < 4; k++) begin

      // Frame input high at bytes 0 and 4, inputs 2 ns after the rising edge of clk
      for (int b = 0; b < 12; b++) begin
        @(posedge pins.clk);
        #(2.0);
        pins.link_frame[k] = (b == 0 || b == 4);
        pins.link_data[k] = 8'(b);
      end
      pins.link_frame[k] = 1'b0;
      for (int c = 0; c < 30; c++) begin
        @(negedge pins.clk);
        if (pins.irq !== 1'b0 || pins.out_frame !== 1'b0 || pins.spi_miso !== 1'b0 || $isunknown(pins.out_data)) bad++;
      end
    end
    if (bad > 0) fail($sformatf("test mode: outputs off their idle levels in %0d sampled cycles", bad));
    test_mode_reset(1'b0);
    reg_expect(R_IRQ_STATUS, 32'h0, "IRQ_STATUS after leaving test mode");
    reg_expect(R_LINK_CTRL, 32'h0, "LINK_CTRL after leaving test mode");
    reg_expect(R_ID, PART_ID, "ID after leaving test mode");
    note("test mode: framing errors on every link clocked by clk, outputs idle, reset values after leaving it");

    // Leave through a chip reset, which counters and registers need after test mode
    chip_reset();
  endtask

  // Enter or leave test mode inside a reset, with only clk running
  task test_mode_reset(input bit mode);
    @(posedge pins.clk);
    #(0.4 * clk_period);
    pins.rst_n = 1'b0;
    cycles(4);
    pins.test_mode = mode;
    cycles(4);
    pins.rst_n = 1'b1;
    cycles(20);
    settings_to_reset_values();
    spi_cs_rise = $realtime;
  endtask

  // sync at several phases of a frame under traffic
  task test_sync();
    real phase_ns [4] = '{3.0, 34.0, 71.5, 97.0};
    logic [31:0] value;
    int dropped_min;
    int dropped_max;
    chip_reset();
    write_sync_guard();
    load_directed_all();
    enable_all();
    clear_counters();

    // Four sync edges under traffic. The last two slots before the second
    // stream start just after the edge and carry timestamps from before it.
    dropped_min = 0;
    dropped_max = 0;
    for (int i = 0; i < 4; i++) begin
      int first_plan;
      realtime t0;
      realtime t_sync;
      first_plan = plans.size();
      stream_reset_counts();
      t0 = $realtime;
      stream(32, 4'hF);
      t_sync = t0 + 30.0 + 30 * 10 * link_period + phase_ns[i] * link_scale;
      #(t_sync - $realtime);
      fork
        begin
          pins.sync = 1'b1;
          #(40.0);
          pins.sync = 1'b0;
        end
      join_none
      epoch = ~epoch;
      epoch_start = t_sync;
      note($sformatf("sync %0d at %0.1f ns into a frame period", i, phase_ns[i] * link_scale));
      stream(150, 4'hF, 600, 10, 1'b0, t0 + 30.0 + 32 * 10 * link_period + 30.0 - $realtime);
      classify_sync(first_plan, t_sync, dropped_min, dropped_max);
      if (i == 1) begin
        reg_read(R_STATUS, value);
        if (value[0] !== epoch) fail($sformatf("STATUS epoch %0b after two sync edges", value[0]));
      end
      while (!links_idle()) #(100.0);
    end
    drain();
    check_pairs("sync");
    reg_read(C_EPOCH_DROP, value);
    note($sformatf("epoch drops %0d, expected %0d to %0d", value, dropped_min, dropped_max));
    if (int'(value) < dropped_min || int'(value) > dropped_max)
      fail($sformatf("epoch drops %0d, expected %0d to %0d", value, dropped_min, dropped_max));
    reg_expect(C_LATE, 32'h0, "late singles across sync");
    reg_read(R_STATUS, value);
    if (value[0] !== epoch) fail($sformatf("STATUS epoch %0b after four sync edges", value[0]));

    // sync and an SPI write in the same cycle
    note("sync meeting an SPI write");
    begin
      realtime t_edge;
      t_edge = $realtime + 100.0 + spi_lead + 55 * spi_period;
      fork
        reg_write(R_HOLDOFF, 32'h0300);
        begin
          #(t_edge - $realtime + 30.0);
          pins.sync = 1'b1;
          #(40.0);
          pins.sync = 1'b0;
        end
      join
      epoch = ~epoch;
      epoch_start = t_edge + 30.0;
      set_holdoff = 32'h300;
      reg_expect(R_HOLDOFF, 32'h300, "HOLDOFF written in the cycle of a sync edge");
      reg_read(R_STATUS, value);
      if (value[0] !== epoch) fail("epoch did not toggle at a sync edge that met an SPI write");
    end

    // Traffic in the new epoch still pairs on every lane
    #((set_guard + 20) * clk_period);
    stream_reset_counts();
    stream(40, 4'hF);
    drain();
    check_pairs("after sync meeting a write");

    test_sync_edge_events();
    test_sync_bound();
  endtask

  // Two back-to-back frames on link 0, timed against the sync pulse so that
  // their events enter the core about 5 cycles before and 5 cycles after the
  // synchronized edge. Both carry the old epoch tag and must be dropped as
  // epoch drops. Each has a partner on lane 2, 4 counts later, that enters
  // after the guard time, so a single that escaped the drop would pair.
  task test_sync_edge_events();
    realtime t_first;
    realtime t_sync;
    realtime t_partner;
    int unsigned ts [2];
    logic [79:0] ev [2];
    logic [41:0] old_single [2];
    int id [2];
    int kind;
    real ahead;
    note("events entering the core 5 cycles before and after a sync edge");
    set_register(R_HOLDOFF, 256);
    clear_counters();

    // Start an epoch 2.4 us ahead, or further where the guard lasts longer
    // (240 cycles at 10 ns), so that its guard time has ended before the
    // edge and the partners, whose timestamps count from the next edge,
    // enter after the next guard time
    ahead = (set_guard + 40) * clk_period;
    if (ahead < 2300.0) ahead = 2300.0;
    pins.sync = 1'b1;
    epoch = ~epoch;
    epoch_start = $realtime;
    #(40.0);
    pins.sync = 1'b0;
    t_first = epoch_start + ahead;
    for (int i = 0; i < 2; i++) begin
      ts[i] = (module_time(t_first + i * 100.0 * link_scale) - 600) & TS_MASK;
      ev[i] = directed_event(KEPT, 240 + 20 * i, ts[i]);
      old_single[i] = expected_single(ev[i], 0, kind);
    end
    id[0] = send_frame_at(0, link_cycle_at(0, t_first), ev[0]);
    id[1] = send_frame_at(0, link_cycle_at(0, t_first) + 10, ev[1]);

    // Raise sync half a frame period and one core cycle after the last byte
    // of the first frame is sampled (60 ns at 10 ns clocks)
    while (!frame_start_time.exists(id[0])) #(1.0);
    t_sync = frame_start_time[id[0]] + 9.5 * 2.0 * link_half[0] + 5.0 * link_period + clk_period;
    #(t_sync - $realtime);
    pins.sync = 1'b1;
    epoch = ~epoch;
    epoch_start = t_sync;
    #(40.0);
    pins.sync = 1'b0;

    // Partners in the new time base, entering after the guard time
    for (int i = 0; i < 2; i++) begin
      t_partner = epoch_start + real'(ts[i] + 4 + 600) / 8.0;
      if (t_partner < t_sync + (set_guard + 30) * clk_period) fail("bench: sync partner inside the guard time");
      void'(send_frame_at(2, link_cycle_at(2, t_partner), directed_event(KEPT, 250, (ts[i] + 4) & TS_MASK)));
    end
    drain();
    foreach (pins.got_pairs[i])
      for (int j = 0; j < 2; j++)
        if (pins.got_pairs[i][87:46] === old_single[j])
          fail($sformatf("single of an event entering %0s a sync edge left in a pair: %s",
                         (j == 0) ? "before" : "after", pair_text(pins.got_pairs[i])));
    check_pairs("events around a sync edge");
    reg_expect(C_EPOCH_DROP, 32'd2, "epoch drops of events entering around a sync edge");
    reg_expect(lane_counter(0, L_ACCEPTED), 32'd2, "lane 0 events around a sync edge");
    reg_expect(lane_counter(2, L_ACCEPTED), 32'd2, "lane 2 partner events after a sync edge");
    reg_expect(C_FORWARDED, 32'd2, "singles forwarded around a sync edge");
    reg_expect(C_PAIRS, 32'd0, "pairs formed around a sync edge");
    reg_expect(C_LATE, 32'd0, "late singles around a sync edge");
  endtask

  // Four events, one a link, stamped one count before a sync edge and sent
  // in the last link cycle that the modules' bound of 1.5 us allows, so that
  // they enter the core as late after the edge as an old-epoch event can.
  // Each must be dropped. Each has a new-epoch partner on the opposing head
  // within the window, entering after the guard time, so a single that
  // escaped the drop would pair. A new-epoch event whose last byte is
  // sampled as the guard ends must be kept and pair.
  task test_sync_bound();
    realtime t_sync;
    realtime t_stamp;
    realtime guard_end;
    realtime kept_start;
    realtime start;
    real after_stamp [2];
    real sampled [2];
    real kept_sampled;
    real value;
    real ahead;
    int unsigned stamp;
    int unsigned kept_stamp;
    int unsigned partner_stamp;
    longint old_cycle [4];
    longint kept_cycle;
    logic [79:0] ev;
    logic [41:0] old_single [4];
    logic [41:0] kept_single;
    logic [41:0] partner_single;
    int old_id [4];
    int kept_id;
    int partner_id;
    int partner_lane;
    int kind;
    note("events stamped before a sync edge with their frames at the modules' bound");
    clear_counters();

    // Start an epoch 2.4 us ahead, or further where the guard lasts longer,
    // so that the partners, whose timestamps count from the next edge, enter
    // after its guard time and clear of the kept event's partner
    ahead = (set_guard + 60) * clk_period;
    if (ahead < 2400.0) ahead = 2400.0;
    pins.sync = 1'b1;
    epoch = ~epoch;
    epoch_start = $realtime;
    #(40.0);
    pins.sync = 1'b0;

    // Raise sync 0.2 ns before a rising edge of clk, so that the guard starts
    // as early after the edge as the synchronizer allows
    #(epoch_start + ahead - $realtime);
    @(posedge pins.clk);
    #(clk_period - 0.2);
    t_sync = $realtime;
    stamp = int'($ceil((t_sync - epoch_start) * 8.0)) - 1;
    t_stamp = epoch_start + real'(stamp) / 8.0;
    pins.sync = 1'b1;
    epoch = ~epoch;
    epoch_start = t_sync;
    #(40.0);
    pins.sync = 1'b0;

    // Queue the frames from the link clocks' own edges
    #(t_stamp + MODULE_BOUND_NS - 300.0 - $realtime);
    for (int k = 0; k < 4; k++) begin
      ev = directed_event(KEPT, 230 + 10 * k, stamp);
      old_single[k] = expected_single(ev, k, kind);
      if (kind != KEPT) fail($sformatf("bench: old-epoch event on lane %0d is not kept", k));
      old_cycle[k] = link_cycle_by(k, t_stamp + MODULE_BOUND_NS);
      old_id[k] = send_frame_at(k, old_cycle[k], ev);
    end

    // Kept event on link 0, its last byte sampled as the guard ends (three
    // cycles of synchronizer and edge detection and then SYNC_GUARD cycles
    // after the edge). Where the guard falls short of the bound, it follows
    // link 0's old-epoch frame.
    guard_end = t_sync + (set_guard + 3) * clk_period;
    kept_cycle = link_cycle_from(0, guard_end - 9.5 * link_period_seen[0]);
    if (kept_cycle < old_cycle[0] + 10) kept_cycle = old_cycle[0] + 10;
    kept_start = link_fall[0] + real'(kept_cycle - link_cycle[0]) * link_period_seen[0];
    kept_stamp = (module_time(kept_start) - 600) & TS_MASK;
    ev = directed_event(KEPT, 250, kept_stamp);
    kept_single = expected_single(ev, 0, kind);
    kept_id = send_frame_at(0, kept_cycle, ev);
    ev = directed_event(KEPT, 260, (kept_stamp + 4) & TS_MASK);
    partner_single = expected_single(ev, 2, kind);
    partner_id = send_frame_at(2, link_cycle_from(2, kept_start + 20 * link_period), ev);
    plan_pair(make_pair(kept_single, partner_single, 1'b0, 1'b0, epoch), kept_id, partner_id);

    // Partners of the old-epoch events, 40 counts later on head B and 40
    // earlier on head A, so that the partners of the two heads never pair
    for (int k = 0; k < 4; k++) begin
      partner_lane = k ^ 2;
      partner_stamp = ((k < 2) ? stamp + 40 : stamp - 40) & TS_MASK;
      start = t_sync + real'(partner_stamp + 600) / 8.0;
      if (start < t_sync + (set_guard + 30) * clk_period) fail("bench: partner of an old-epoch event inside the guard time");
      void'(send_frame_at(partner_lane, link_cycle_from(partner_lane, start), directed_event(KEPT, 270 + 5 * k, partner_stamp)));
    end
    drain();

    // Frames in the bound's last link cycle, and the kept one after the guard
    after_stamp = '{1.0e9, -1.0e9};
    sampled = '{1.0e9, -1.0e9};
    for (int k = 0; k < 4; k++) begin
      value = frame_start_time[old_id[k]] - t_stamp;
      if (value > MODULE_BOUND_NS || value <= MODULE_BOUND_NS - link_period_seen[k])
        fail($sformatf("bench: old-epoch frame on link %0d starts %0.3f ns after its timestamp, outside the bound's last link cycle",
                       k, value));
      if (value < after_stamp[0]) after_stamp[0] = value;
      if (value > after_stamp[1]) after_stamp[1] = value;
      value = (frame_end_time[old_id[k]] - t_sync) / clk_period;
      if (value < sampled[0]) sampled[0] = value;
      if (value > sampled[1]) sampled[1] = value;
    end
    kept_sampled = (frame_end_time[kept_id] - t_sync) / clk_period;
    if (frame_end_time[kept_id] < guard_end) fail("bench: kept event sampled inside the guard time");
    note($sformatf("old-epoch frames start %0.1f to %0.1f ns after their timestamps, last bytes sampled %0.1f to %0.1f cycles after the edge, the kept event's at %0.1f, guard of %0d cycles",
                   after_stamp[0], after_stamp[1], sampled[0], sampled[1], kept_sampled, set_guard));

    // Old-epoch singles dropped, the kept event paired
    foreach (pins.got_pairs[i])
      for (int k = 0; k < 4; k++)
        if (pins.got_pairs[i][87:46] === old_single[k] || pins.got_pairs[i][45:4] === old_single[k])
          fail($sformatf("single of lane %0d stamped before a sync edge, sent at the modules' bound, left in a pair: %s",
                         k, pair_text(pins.got_pairs[i])));
    check_pairs("events at the modules' bound across a sync edge");
    reg_expect(C_EPOCH_DROP, 32'd4, "epoch drops of events at the modules' bound across a sync edge");
    for (int k = 0; k < 4; k++)
      reg_expect(lane_counter(k, L_ACCEPTED), (k % 2 == 0) ? 32'd3 : 32'd2, $sformatf("lane %0d events at the modules' bound", k));
    reg_expect(C_FORWARDED, 32'd6, "singles forwarded after a sync edge at the modules' bound");
    reg_expect(C_PAIRS, 32'd1, "pairs formed after a sync edge at the modules' bound");
    reg_expect(C_SENT, 32'd1, "pairs sent after a sync edge at the modules' bound");
    reg_expect(C_MULTIPLES, 32'd0, "multiples after a sync edge at the modules' bound");
    reg_expect(C_LATE, 32'd0, "late singles after a sync edge at the modules' bound");
  endtask

  // Mark pairs and singles around a sync edge. Pairs formed well before it
  // and those entering after the guard time must leave, those entering
  // during the guard time must not, and the rest may go either way.
  function void classify_sync(int first_plan, realtime t_sync, inout int dropped_min, inout int dropped_max);
    realtime guard_end;
    realtime guard_start;
    realtime start_a;
    realtime start_b;
    realtime start_min;
    realtime end_max;
    guard_start = t_sync + 2 * clk_period;
    guard_end = t_sync + (set_guard + 6) * clk_period;
    for (int i = first_plan; i < plans.size(); i++) begin
    start_a = schedule_start(plans[i].frame_a);
      start_b = schedule_start(plans[i].frame_b);
      start_min = (start_a < start_b) ? start_a : start_b;
      end_max = ((start_a > start_b) ? start_a : start_b) + 10 * link_period;
      if (end_max < t_sync - 300 * clk_period || start_min > guard_end) begin
      end else if (start_min > guard_start && end_max + 8 * clk_period < t_sync + set_guard * clk_period) begin
        plans[i].forbidden = 1'b1;
      end else begin
        plans[i].optional = 1'b1;
      end
    end
    foreach (stream_ids[i]) begin
      realtime start;
      start = schedule_start(stream_ids[i]);
      if (start > guard_start && start + (10 * link_period + 8 * clk_period) < t_sync + set_guard * clk_period) begin
        dropped_min++;
        dropped_max++;
      end else if (start + 10 * link_period > t_sync - 100 * clk_period && start < guard_end) begin
        dropped_max++;
      end
    end
  endfunction

  // Planned start of a queued frame
  function realtime schedule_start(int id);
    if (frame_start_time.exists(id)) return frame_start_time[id];
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < schedule_q[k].size(); i++) begin
        frame_t f;
        f = schedule_q[k][i];
        if (int'(f.id) == id) return $realtime + real'(longint'(f.start) - link_cycle[k]) * 2.0 * link_half[k];
      end
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Sync edges close together

  // Raise sync count times, spacing core cycles apart from t_first, each
  // time for two core cycles, and start the bench's epoch at each edge
  task sync_pulses(input realtime t_first, input int count, input int spacing = 0);
    if (t_first > $realtime) #(t_first - $realtime);
    for (int number = 0; number < count; number++) begin
      if (number > 0) #(t_first + number * spacing * clk_period - $realtime);
      pins.sync = 1'b1;
      epoch = ~epoch;
      epoch_start = $realtime;
      #(2 * clk_period);
      pins.sync = 1'b0;
    end
  endtask

  // Raise sync at t_first and then after each spacing in core cycles, each
  // time for two core cycles, and start the bench's epoch at each edge
  task sync_edges(input realtime t_first, input int spacings [$]);
    realtime t_edge;
    t_edge = t_first;
    for (int number = 0; number <= spacings.size(); number++) begin
      if (number > 0) t_edge += spacings[number - 1] * clk_period;
      #(t_edge - $realtime);
      pins.sync = 1'b1;
      epoch = ~epoch;
      epoch_start = $realtime;
      #(2 * clk_period);
      pins.sync = 1'b0;
    end
  endtask

  // Start of the first core cycle after the guard time of an edge raised
  // 0.3 cycles after a clock edge, 2.7 cycles of synchronizer and edge
  // detect later than the edge. An event entering the core before it is old.
  function realtime guard_end_after(realtime t_edge);
    return t_edge + (set_guard + 2.7) * clk_period;
  endfunction

  // Time 0.3 core cycles after a rising edge of clk, the given number of
  // cycles from now
  task clock_aligned(input int ahead, output realtime when);
    @(posedge pins.clk);
    when = $realtime + (ahead + 0.3) * clk_period;
  endtask

  // Coincidences of the current time base, lanes 0 and 2 and then lanes 1
  // and 3 where their links are enabled. The second frame of each starts 20
  // link cycles after the first and carries the younger timestamp, so that
  // the singles reach the merge in time order and none is late at any
  // hold-off. Each must leave as a pair.
  task sync_close_new_base(input bit [3:0] links, output int singles);
    realtime t_a;
    int unsigned stamp;
    logic [79:0] ev_a;
    logic [79:0] ev_b;
    logic [41:0] s_a;
    logic [41:0] s_b;
    int id_a;
    int id_b;
    int kind;
    singles = 0;
    for (int n = 0; n < 2; n++) begin
      if (!links[n] || !links[n + 2]) continue;
      t_a = $realtime + 200.0 + n * 400.0 * link_scale;
      stamp = (module_time(t_a) - 600) & TS_MASK;
      ev_a = directed_event(KEPT, 250, stamp);
      ev_b = directed_event(KEPT, 260, (stamp + 4) & TS_MASK);
      s_a = expected_single(ev_a, n, kind);
      s_b = expected_single(ev_b, n + 2, kind);
      id_a = send_frame_at(n, link_cycle_at(n, t_a), ev_a);
      id_b = send_frame_at(n + 2, link_cycle_at(n + 2, t_a + 200.0 * link_scale), ev_b);
      plan_pair(make_pair(s_a, s_b, 1'b0, 1'b0, epoch), id_a, id_b);
      singles += 2;
    end
  endtask

  // Sync edges close together: events of the first guard, a backlog at two
  // edges, at six edges 4 to 10 cycles apart and at three edges each after
  // the previous guard, a late reference across two edges, and long pauses
  // after an edge
  task test_sync_close();
    int close_edges [$] = '{63};
    int many_edges [$] = '{4, 10, 6, 4, 8};
    int spaced_edges [$];
    logic [31:0] value;
    chip_reset();
    write_sync_guard();
    load_directed_all();
    enable_all();
    sync_close_guard_events();
    sync_close_backlog(close_edges);
    sync_close_backlog(many_edges, 1'b0, 1'b1, 600);
    spaced_edges = '{set_guard + 20, set_guard + 20};
    sync_close_backlog(spaced_edges, 1'b1, 1'b1, 600);
    sync_close_late_reference();
    sync_close_long_pause();
    sync_close_zero_guard();
    reg_read(R_STATUS, value);
    if (value[0] !== epoch) fail($sformatf("STATUS epoch %0b after the close sync edges, expected %0b", value[0], epoch));
  endtask

  // Eight rounds of one frame a link whose event enters the core in the
  // guard of a first edge, the frames ending 0 to 16 cycles before a second
  // edge 26 cycles after the first. The merge forwards at once (HOLDOFF 0).
  // Every event is old, so each single must be dropped as an epoch drop and
  // none may pair. The rounds step each link through the frame ends.
  task sync_close_guard_events();
    real ahead [8] = '{0.0, 2.0, 4.0, 6.0, 8.0, 10.0, 12.0, 14.0};
    int stamp_step [4] = '{0, 10, 5, 15};
    realtime t_first;
    realtime t_second;
    real lead;
    real lead_min;
    real lead_max;
    int unsigned stamp;
    int id [4];
    int pairs_before;
    int pairs_left;
    int singles;
    logic [31:0] drops;
    logic [31:0] forwarded;
    note("events of a first sync guard, their frames ending 0 to 16 cycles before a second edge 26 cycles later, HOLDOFF 0");
    set_register(R_HOLDOFF, 0);
    lead_min = 1.0e9;
    lead_max = -1.0e9;
    for (int round = 0; round < 8; round++) begin
      pairs_before = pins.got_pairs.size();
      clock_aligned(40, t_first);
      t_second = t_first + 26 * clk_period;

      // Events stamped 10 ns before the first edge
      stamp = (module_time(t_first) - 80) & TS_MASK;
      for (int k = 0; k < 4; k++)
        id[k] = send_frame_at(k, link_cycle_by(k, t_second - ahead[(round + 3 * k) % 8] * clk_period - 9.5 * link_period_seen[k]),
                              directed_event(KEPT, 240 + 10 * k, (stamp + stamp_step[k]) & TS_MASK));
      sync_pulses(t_first, 2, 26);
      #((set_guard + 20) * clk_period);

      // Frame ends against the second edge
      for (int k = 0; k < 4; k++) begin
        if (!frame_done.exists(id[k])) begin
          fail($sformatf("bench: guard round %0d frame on link %0d not sent", round, k));
          continue;
        end
        lead = (t_second - frame_end_time[id[k]]) / clk_period;
        if (lead < 0.0 || lead > 16.0)
          fail($sformatf("bench: guard round %0d frame on link %0d ends %0.2f cycles before the second edge", round, k, lead));
        if (lead < lead_min) lead_min = lead;
        if (lead > lead_max) lead_max = lead;
      end

      pairs_left = pins.got_pairs.size() - pairs_before;
      reg_read(C_EPOCH_DROP, drops);
      reg_read(C_FORWARDED, forwarded);
      note($sformatf("guard round %0d: frames ending %0.1f, %0.1f, %0.1f and %0.1f cycles before the second edge; %0d epoch drops and %0d singles forwarded so far",
                     round, (t_second - frame_end_time[id[0]]) / clk_period, (t_second - frame_end_time[id[1]]) / clk_period,
                     (t_second - frame_end_time[id[2]]) / clk_period, (t_second - frame_end_time[id[3]]) / clk_period,
                     drops, forwarded));
      if (pairs_left != 0 || drops != 32'(4 * (round + 1)) || forwarded != 32'h0)
        fail($sformatf("guard round %0d: %0d pairs left, %0d epoch drops and %0d singles forwarded so far, expected no pair, %0d and 0",
                       round, pairs_left, drops, forwarded, 4 * (round + 1)));
    end
    note($sformatf("guard rounds: 32 frames ending %0.2f to %0.2f cycles before the second edge", lead_min, lead_max));

    // The new time base still pairs at HOLDOFF 0
    sync_close_new_base(4'hF, singles);
    drain();
    check_pairs("events of a first sync guard");
    reg_expect(C_EPOCH_DROP, 32'd32, "epoch drops of the events of a first sync guard");
    reg_expect(C_FORWARDED, 32'(singles), "singles forwarded after the guard rounds");
    reg_expect(C_PAIRS, 32'(singles / 2), "pairs formed after the guard rounds");
    reg_expect(C_LATE, 32'h0, "late singles in the guard rounds");
    set_register(R_HOLDOFF, 256);
  endtask

  // Every link at full rate, every event coincident, so that the pairs
  // outrun the output link and the singles buffers hold a backlog. Sync
  // edges follow the last frame at the given spacings in core cycles. No
  // single may be forwarded and no pair may leave after the first edge. The
  // singles left then are epoch drops, but for the few in the merge's pick
  // and output stages, which the window's clear removes. With between set,
  // a coincidence enters the core after each guard time and before the next
  // edge, and with tail set two enter in the last cycles of the last guard.
  // These are old at the latest edge and must be epoch drops too, the tail
  // ones although they reach the merge after the guard has ended.
  localparam int BACKLOG_FRAMES = 1000;
  bit backlog_noted = 1'b0;

  task sync_close_backlog(input int spacings [$], input bit between = 1'b0, input bit tail = 1'b0,
                          input int frames = BACKLOG_FRAMES);
    realtime t_first;
    realtime t_edge;
    realtime edge_time [$];
    realtime end_time;
    longint edge_cycle;
    longint start;
    longint latest;
    longint taken;
    longint cleared;
    int first_plan;
    int extra_plan;
    int extra_edge [$];
    int extra_singles;
    int after_edge;
    int received;
    int singles;
    bit backlog;
    bit final_epoch;
    string edges_text;
    string between_text;
    string tail_text;
    string separator;
    logic [31:0] value;
    logic [31:0] forwarded_then;
    logic [31:0] forwarded;
    logic [31:0] drops;
    edges_text = $sformatf("%0d", spacings[0]);
    for (int i = 1; i < spacings.size(); i++) begin
      separator = (i == spacings.size() - 1) ? " and " : ", ";
      edges_text = $sformatf("%s%s%0d", edges_text, separator, spacings[i]);
    end
    between_text = between ? ", coincidences entering between a guard's end and the next edge" : "";
    tail_text = tail ? ", two entering at the end of the last guard" : "";
    note($sformatf("backlog of %0d coincident frames a link at %0d sync edges %s cycles apart%s%s", frames,
                   spacings.size() + 1, edges_text, between_text, tail_text));
    backlog = 0.2 * (clk_period / link_period) > 1.0 / 6.0;
    if (!backlog && !backlog_noted)
      clock_note($sformatf("links at %0.2f ns bound the pairs to %0.3f a cycle, under the output link's one in six, so no backlog builds; checking the singles in flight at the edges instead",
                           link_period, 0.2 * (clk_period / link_period)));
    backlog_noted = 1'b1;
    clear_counters(1'b0);
    for (int k = 0; k < 4; k++) reg_write(lane_counter(k, L_TAKEN), 32'h0);
    first_plan = plans.size();
    stream_reset_counts();
    stream(frames, 4'hF, 600, 10, 1'b1);
    for (int i = first_plan; i < plans.size(); i++) plans[i].optional = 1'b1;

    // Edge times after the last frame
    while (!links_idle()) #(clk_period);
    clock_aligned(0, t_first);
    edge_cycle = longint'((t_first - 0.37) / clk_period);
    t_edge = t_first;
    edge_time.push_back(t_edge);
    foreach (spacings[i]) begin
      t_edge += spacings[i] * clk_period;
      edge_time.push_back(t_edge);
    end

    // Coincidences of the new time base around the guard ends, pairs that
    // must not leave
    extra_plan = plans.size();
    final_epoch = epoch ^ 1'(edge_time.size() % 2);
    if (between) begin
      for (int i = 0; i < spacings.size(); i++) begin
        queue_old_coincidence(0, 2, guard_end_after(edge_time[i]) + 6 * clk_period, edge_time[i], final_epoch);
        extra_edge.push_back(i);
      end
    end
    if (tail) begin
      t_edge = edge_time[spacings.size()];
      queue_old_coincidence(0, 2, guard_end_after(t_edge) - 8 * clk_period, t_edge, final_epoch);
      queue_old_coincidence(1, 3, guard_end_after(t_edge) - 12 * clk_period, t_edge, final_epoch);
      extra_edge.push_back(spacings.size());
      extra_edge.push_back(spacings.size());
    end
    extra_singles = 2 * (plans.size() - extra_plan);

    // Edges, and a read of the forward count that starts at the first edge
    // and samples it after the second
    fork
      sync_edges(t_first, spacings);
      begin
        #(t_first + 10.0 - $realtime);
        reg_read(C_FORWARDED, forwarded_then);
      end
    join
    drain();

    // Frame ends against the guard ends
    foreach (extra_edge[j]) begin
      int plan;
      int edge_number;
      real lead;
      plan = extra_plan + j;
      edge_number = extra_edge[j];
      end_time = frame_end_time[plans[plan].frame_a];
      if (frame_end_time[plans[plan].frame_b] > end_time) end_time = frame_end_time[plans[plan].frame_b];
      lead = (end_time - guard_end_after(edge_time[edge_number])) / clk_period;
      if (edge_number < spacings.size()) begin
        if (lead < 1.0 || end_time + 5 * clk_period > edge_time[edge_number + 1])
          fail($sformatf("bench: coincidence after guard %0d ends %0.2f cycles after it, not between it and the next edge", edge_number, lead));
      end else if (lead > -5.0 || lead < -16.0) begin
        fail($sformatf("bench: coincidence at the end of the last guard ends %0.2f cycles from it, not 5 to 16 before", lead));
      end
    end

    // Pairs on the output link: none may start after the first edge
    latest = -1000000;
    after_edge = 0;
    received = pins.got_pairs.size();
    foreach (pins.got_cycles[i]) begin
      start = pins.got_cycles[i] - 5 - edge_cycle;
      if (start > latest) latest = start;
      if (start > 10) begin
        after_edge++;
        if (after_edge <= 5)
          fail($sformatf("backlog: pair started %0d cycles after the first edge: %s", start, pair_text(pins.got_pairs[i])));
      end
    end
    if (after_edge > 5) fail($sformatf("backlog: %0d pairs in all started after the first edge", after_edge));
    note($sformatf("backlog: %0d pairs left, %0d of them after the first edge, the last starting %0d cycles from it",
                   received, after_edge, latest));
    check_pairs($sformatf("backlog at %0d sync edges", spacings.size() + 1));

    // Every single taken is forwarded before the first edge, dropped as old
    // or cleared with the merge's pick and output stages
    taken = 0;
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_counter(k, L_TAKEN), value);
      taken += longint'(value);
    end
    reg_read(C_FORWARDED, forwarded);
    reg_read(C_EPOCH_DROP, drops);
    cleared = taken - longint'(forwarded) - longint'(drops);
    note($sformatf("backlog: %0d singles taken, %0d of them around the guard ends, %0d forwarded (%0d when read across the edges), %0d epoch drops, %0d cleared at the edge",
                   taken, extra_singles, forwarded, forwarded_then, drops, cleared));
    if (taken != 4 * frames + extra_singles)
      fail($sformatf("backlog: %0d singles taken, expected %0d", taken, 4 * frames + extra_singles));
    if (forwarded != forwarded_then)
      fail($sformatf("backlog: %0d singles forwarded after the first edge", longint'(forwarded) - longint'(forwarded_then)));
    if (cleared < 0 || cleared > 4)
      fail($sformatf("backlog: %0d singles taken, not %0d forwarded plus %0d epoch drops plus at most 4 cleared",
                     taken, forwarded, drops));
    if (backlog && taken - longint'(forwarded_then) < 200)
      fail($sformatf("bench: only %0d singles left at the first edge, no backlog", taken - longint'(forwarded_then)));
    reg_expect(C_SENT, 32'(received), "backlog: pairs sent");
    reg_expect(C_LATE, 32'h0, "backlog: late singles");

    // Well after the guard the new time base pairs
    sync_close_new_base(4'hF, singles);
    drain();
    check_pairs("new time base after the backlog");
    reg_expect(C_FORWARDED, forwarded + 32'(singles), "singles forwarded after the backlog");
    reg_expect(C_EPOCH_DROP, drops, "epoch drops after the backlog");
  endtask

  // A coincidence on lanes ka and kb whose frames end by t_end, stamped in
  // the time base of an edge at t_edge, planned as a pair that must not leave
  function void queue_old_coincidence(int ka, int kb, realtime t_end, realtime t_edge, bit pair_epoch);
    int unsigned stamp;
    logic [79:0] ev_a;
    logic [79:0] ev_b;
    logic [41:0] s_a;
    logic [41:0] s_b;
    int id_a;
    int id_b;
    int kind;
    stamp = int'(longint'((t_end - 10.0 * link_period - t_edge) * 8.0) - 600) & TS_MASK;
    ev_a = directed_event(KEPT, 250, stamp);
    ev_b = directed_event(KEPT, 260, (stamp + 4) & TS_MASK);
    s_a = expected_single(ev_a, ka, kind);
    s_b = expected_single(ev_b, kb, kind);
    id_a = send_frame_at(ka, link_cycle_by(ka, t_end - 9.5 * link_period_seen[ka]), ev_a);
    id_b = send_frame_at(kb, link_cycle_by(kb, t_end - 9.5 * link_period_seen[kb]), ev_b);
    plan_pair(make_pair(s_a, s_b, 1'b0, 1'b0, pair_epoch), id_a, id_b);
    plans[plans.size() - 1].forbidden = 1'b1;
  endfunction

  // Lanes 0 and 2: ten pairs with timestamps near 300,000 counts, then two
  // edges a few cycles apart with nothing in flight, then pairs of the new
  // time base (timestamps near 20,000) once the guard has ended. The last
  // single forwarded before the edges must not make any of them late.
  task sync_close_late_reference();
    int spacings [4] = '{4, 15, 27, 40};
    realtime t_old;
    realtime t_first;
    realtime t_frame;
    realtime t_last_pair;
    realtime first_end;
    int unsigned stamp;
    logic [79:0] ev_a;
    logic [79:0] ev_b;
    logic [41:0] s_a;
    logic [41:0] s_b;
    int id_a;
    int id_b;
    int first_id;
    int kind;
    int pairs_before;
    int waited;
    logic [31:0] late;
    logic [31:0] irq_status;
    note("late reference: ten pairs near 300,000 counts, two sync edges 4 to 40 cycles apart, pairs near 20,000 after the guard");
    reg_write(R_LANE_CTRL, 32'h5);
    reg_write(R_LINK_CTRL, 32'h5);
    clear_counters(1'b0);
    reg_write(R_IRQ_STATUS, 32'h20);
    for (int round = 0; round < 4; round++) begin

      // Restart the time base where it has already passed 300,000 counts
      t_old = epoch_start + (300000.0 + 600.0) / 8.0 - 200.0;
      if (t_old < $realtime + 100.0) begin
        note("late reference: one sync edge restarts the time base");
        clock_aligned(0, t_first);
        sync_pulses(t_first, 1);
        #((set_guard + 20) * clk_period);
        t_old = epoch_start + (300000.0 + 600.0) / 8.0 - 200.0;
      end
      #(t_old - $realtime);

      // Ten pairs of the old time base
      pairs_before = pins.got_pairs.size();
      for (int i = 0; i < 10; i++) coincidence(0, 2, 200.0 + 300.0 * i * link_scale, id_a, id_b);
      for (waited = 0; pins.got_pairs.size() < pairs_before + 10 && waited < 20000; waited++) #(clk_period);
      if (pins.got_pairs.size() < pairs_before + 10)
        fail($sformatf("late reference round %0d: %0d of 10 pairs near 300,000 left", round, pins.got_pairs.size() - pairs_before));
      t_last_pair = $realtime;

      // Two edges, the first four cycles after the last pair
      clock_aligned(3, t_first);
      sync_pulses(t_first, 2, spacings[round]);

      // Three pairs of the new time base, entering after the guard
      first_id = 0;
      for (int i = 0; i < 3; i++) begin
        stamp = 20000 + int'(2400 * i * link_scale);
        t_frame = epoch_start + real'(stamp + 600) / 8.0;
        ev_a = directed_event(KEPT, 250, stamp);
        ev_b = directed_event(KEPT, 260, stamp + 4);
        s_a = expected_single(ev_a, 0, kind);
        s_b = expected_single(ev_b, 2, kind);
        id_a = send_frame_at(0, link_cycle_at(0, t_frame), ev_a);
        id_b = send_frame_at(2, link_cycle_at(2, t_frame), ev_b);
        if (i == 0) first_id = id_a;
        plan_pair(make_pair(s_a, s_b, 1'b0, 1'b0, epoch), id_a, id_b);
      end
      drain();
      first_end = frame_end_time[first_id];
      if (first_end < epoch_start + (set_guard + 7) * clk_period)
        fail($sformatf("bench: late reference round %0d: first new frame ends inside the guard", round));
      note($sformatf("late reference round %0d: edges %0d cycles apart, the first new frame ends %0.0f cycles after the last pair",
                     round, spacings[round], (first_end - t_last_pair) / clk_period));
      if (first_end - t_last_pair > 700.0 * clk_period)
        fail($sformatf("bench: late reference round %0d: first new frame %0.0f cycles after the last pair", round,
                       (first_end - t_last_pair) / clk_period));
      check_pairs($sformatf("late reference, edges %0d cycles apart", spacings[round]));

      // No late single, counted or flagged
      reg_read(C_LATE, late);
      reg_read(R_IRQ_STATUS, irq_status);
      if (late != 32'h0 || irq_status[5])
        fail($sformatf("late reference, edges %0d cycles apart: %0d late singles, IRQ_STATUS bit 5 %0b",
                       spacings[round], late, irq_status[5]));
      if (late != 32'h0) reg_write(C_LATE, 32'h0);
      if (irq_status[5]) reg_write(R_IRQ_STATUS, 32'h20);
    end
    reg_expect(C_EPOCH_DROP, 32'h0, "late reference: epoch drops");
    reg_expect(C_PAIRS, 32'd52, "late reference: pairs formed");
    reg_expect(C_FORWARDED, 32'd104, "late reference: singles forwarded");
    reg_write(R_LANE_CTRL, 32'hF);
    reg_write(R_LINK_CTRL, 32'hF);
  endtask

  // One sync edge and its guard time, the chip idle for a pause, then
  // coincidences of the time base that the edge started. They must pair,
  // with no epoch drop and no late single. From 32,768 to 65,535 cycles
  // after the guard the signed 16-bit difference of an arrival stamp and a
  // mark still kept would be negative, so the mark must be gone by then.
  // The last pause shares the edge of the one before to save simulation
  // time, so its chip is idle only from the checks of that one on.
  localparam int PAUSES [3] = '{32400, 33000, 60000};
  localparam bit PAUSE_EDGE [3] = '{1'b1, 1'b1, 1'b0};

  task sync_close_long_pause();
    realtime t_edge;
    realtime guard_end;
    real entry;
    real entry_first;
    real entry_last;
    int first_plan;
    int singles;
    int forwarded;
    bit in_range;
    string edge_text;
    reg_write(C_EPOCH_DROP, 32'h0);
    reg_write(C_LATE, 32'h0);
    reg_write(C_FORWARDED, 32'h0);
    forwarded = 0;
    foreach (PAUSES[round]) begin
      if (PAUSE_EDGE[round]) begin
        clock_aligned(0, t_edge);
        sync_pulses(t_edge, 1);
        guard_end = guard_end_after(t_edge);
      end
      edge_text = PAUSE_EDGE[round] ? "a new" : "the same";
      note($sformatf("long pause: %0d idle cycles after the guard of %s sync edge", PAUSES[round], edge_text));

      // Idle to the end of the pause, with the link clocks stopped, which
      // only makes it cheaper to simulate
      links_off();
      #(guard_end + PAUSES[round] * clk_period - 100.0 - $realtime);
      links_on();

      // Coincidences of the new time base after the pause
      first_plan = plans.size();
      sync_close_new_base(4'hF, singles);
      forwarded += singles;
      drain();

      // Arrivals against the range of the signed 16-bit compare, with 4
      // cycles of crossing after each frame
      entry_first = 1.0e9;
      entry_last = -1.0e9;
      for (int i = first_plan; i < plans.size(); i++) begin
        entry = (frame_end_time[plans[i].frame_a] - guard_end) / clk_period + 4.0;
        if (entry < entry_first) entry_first = entry;
        if (entry > entry_last) entry_last = entry;
        entry = (frame_end_time[plans[i].frame_b] - guard_end) / clk_period + 4.0;
        if (entry < entry_first) entry_first = entry;
        if (entry > entry_last) entry_last = entry;
      end
      note($sformatf("long pause: %0d singles entering %0.1f to %0.1f cycles after the guard", singles, entry_first, entry_last));
      if (PAUSES[round] < 32768) in_range = entry_first > 0.0 && entry_last < 32760.0;
      else in_range = entry_first > 32776.0 && entry_last < 65528.0;
      if (!in_range)
        fail($sformatf("bench: long pause of %0d cycles: singles entering %0.1f to %0.1f cycles after the guard, outside the range meant",
                       PAUSES[round], entry_first, entry_last));

      // Pairs, with no epoch drop and no late single
      check_pairs($sformatf("long pause of %0d cycles", PAUSES[round]));
      reg_expect(C_EPOCH_DROP, 32'h0, $sformatf("epoch drops after a pause of %0d cycles", PAUSES[round]));
      reg_expect(C_LATE, 32'h0, $sformatf("late singles after a pause of %0d cycles", PAUSES[round]));
    end
    reg_expect(C_FORWARDED, 32'(forwarded), "singles forwarded after the long pauses");
  endtask

  // SYNC_GUARD at 0: the guard time ends at the edge itself, so a single
  // whose event entered the core before the latest edge is old and one that
  // entered after it is current. The merge waits 960 cycles on a head, so
  // that singles still wait at the edge where no backlog builds, and the
  // window idle clear (1,024) still covers that hold-off. The case runs
  // last and restores both registers.
  localparam int ZERO_GUARD_HOLDOFF = 960;
  localparam int ZERO_GUARD_FRAMES = 400;

  task sync_close_zero_guard();
    int guard_before;
    int one_edge [$];
    int two_edges [$] = '{7};
    guard_before = set_guard;
    note($sformatf("SYNC_GUARD 0 and HOLDOFF %0d", ZERO_GUARD_HOLDOFF));
    set_register(R_SYNC_GUARD, 0);
    set_register(R_HOLDOFF, ZERO_GUARD_HOLDOFF);
    reg_expect(R_SYNC_GUARD, 32'h0, "SYNC_GUARD written 0");
    sync_close_zero_waiting(0);
    sync_close_zero_waiting(10);
    sync_close_zero_backlog(one_edge);
    sync_close_zero_backlog(two_edges);
    set_register(R_HOLDOFF, 256);
    set_register(R_SYNC_GUARD, 32'(guard_before));
  endtask

  // A coincidence on lanes ka and kb whose frames end by end_a and end_b,
  // planned as a pair, or as one that must not leave
  function void queue_timed_coincidence(int ka, int kb, realtime end_a, realtime end_b, int unsigned stamp,
                                        bit pair_epoch, bit forbidden);
    logic [79:0] ev_a;
    logic [79:0] ev_b;
    logic [41:0] s_a;
    logic [41:0] s_b;
    int id_a;
    int id_b;
    int kind_a;
    int kind_b;
    ev_a = directed_event(KEPT, 250, stamp & TS_MASK);
    ev_b = directed_event(KEPT, 260, (stamp + 4) & TS_MASK);
    s_a = expected_single(ev_a, ka, kind_a);
    s_b = expected_single(ev_b, kb, kind_b);
    if (kind_a != KEPT || kind_b != KEPT) fail("bench: timed coincidence not kept");
    id_a = send_frame_at(ka, link_cycle_by(ka, end_a - 9.5 * link_period_seen[ka]), ev_a);
    id_b = send_frame_at(kb, link_cycle_by(kb, end_b - 9.5 * link_period_seen[kb]), ev_b);
    plan_pair(make_pair(s_a, s_b, 1'b0, 1'b0, pair_epoch), id_a, id_b);
    plans[plans.size() - 1].forbidden = forbidden;
  endfunction

  // Timestamp in the time base of an edge at t_edge of an event 5 ns before
  // the frame that ends at t_end, whose start lies half a link cycle later
  function int unsigned stamp_after(realtime t_end, realtime t_edge);
    int stamp;
    stamp = int'((t_end - 10.0 * link_period - t_edge) * 8.0) - 40;
    if (stamp < 0) fail($sformatf("bench: frame ending %0.1f ns after an edge starts before it", t_end - t_edge));
    return stamp & TS_MASK;
  endfunction

  // Core cycles from t_ref to the entry of a frame's event, 4 cycles of
  // crossing after its last byte
  function real entry_after(int id, realtime t_ref);
    return (frame_end_time[id] + 4.0 * clk_period - t_ref) / clk_period;
  endfunction

  // Three coincidences, on lanes 0 and 2, 1 and 2 and again 0 and 2,
  // entering 10 to 40 cycles before an edge, the third between the two
  // edges' marks where spacing is set. Lane 3 stays silent, so every single
  // waits out the hold-off and is still at the merge or in its lane at the
  // edge. All must be epoch drops. Two coincidences entering about 20 to 60
  // cycles after the last edge must pair, with no late single.
  task sync_close_zero_waiting(input int spacing);
    realtime t_first;
    realtime t_last;
    realtime t_end;
    real old_end [3];
    int old_lane [3] = '{0, 1, 0};
    real entry;
    real old_first;
    real old_last;
    real new_first;
    real between;
    int spacings [$];
    int first_plan;
    int new_plan;
    bit final_epoch;
    string edges_text;
    logic [31:0] forwarded_then;
    if (spacing > 0) begin
      spacings.push_back(spacing);
      edges_text = $sformatf("two sync edges %0d cycles apart, one coincidence entering between them", spacing);
    end else begin
      edges_text = "one sync edge";
    end
    note($sformatf("guard 0: coincidences waiting at the merge at %s, lane 3 silent", edges_text));
    clear_counters(1'b0);
    clock_aligned(80, t_first);
    t_last = t_first + spacing * clk_period;
    final_epoch = epoch ^ 1'(spacings.size() + 1);

    // Old coincidences, stamped in the current time base. Lane 2's frames
    // end 13.5 cycles apart or more, over ten link cycles at 8/10.
    first_plan = plans.size();
    old_end = '{-42.5, -29.0, (spacing > 0) ? 3.0 : -15.0};
    for (int n = 0; n < 3; n++) begin
      t_end = t_first + old_end[n] * clk_period;
      queue_timed_coincidence(old_lane[n], 2, t_end, t_end, (module_time(t_end - 10.0 * link_period) - 600) & TS_MASK,
                              final_epoch, 1'b1);
    end

    // New coincidences in the time base of the last edge, each partner
    // 14 cycles behind with the younger timestamp
    new_plan = plans.size();
    queue_timed_coincidence(0, 2, t_last + 16.0 * clk_period, t_last + 30.0 * clk_period,
                            stamp_after(t_last + 16.0 * clk_period, t_last), final_epoch, 1'b0);
    queue_timed_coincidence(1, 2, t_last + 44.0 * clk_period, t_last + 58.0 * clk_period,
                            stamp_after(t_last + 44.0 * clk_period, t_last), final_epoch, 1'b0);

    // Edges, then nothing forwarded before the hold-off
    sync_edges(t_first, spacings);
    reg_read(C_FORWARDED, forwarded_then);
    drain();

    // Entries against the edges
    old_first = 1.0e9;
    old_last = -1.0e9;
    new_first = 1.0e9;
    between = 0.0;
    for (int i = first_plan; i < plans.size(); i++) begin
      for (int side = 0; side < 2; side++) begin
        int id;
        id = (side == 0) ? plans[i].frame_a : plans[i].frame_b;
        if (!frame_done.exists(id)) begin
          fail($sformatf("bench: guard 0 frame %0d not sent", id));
          continue;
        end
        if (i >= new_plan) begin
          entry = entry_after(id, t_last);
          if (entry < new_first) new_first = entry;
          if (entry_after(id, guard_end_after(t_last)) < 5.0)
            fail($sformatf("bench: guard 0 new event enters %0.2f cycles after the last edge, less than 5 after its mark", entry));
        end else if (spacing > 0 && i == new_plan - 1) begin
          entry = entry_after(id, t_first);
          between = entry;
          if (entry_after(id, guard_end_after(t_first)) < 2.0 || entry_after(id, guard_end_after(t_last)) > -2.0)
            fail($sformatf("bench: guard 0 event enters %0.2f cycles after the first edge, not between the edges' marks", entry));
        end else begin
          entry = -entry_after(id, t_first);
          if (entry < old_first) old_first = entry;
          if (entry > old_last) old_last = entry;
          if (entry < 10.0 || entry > 40.0)
            fail($sformatf("bench: guard 0 old event enters %0.2f cycles before the edge, not 10 to 40", entry));
        end
      end
    end
    if (spacing > 0)
      note($sformatf("guard 0: old events entering %0.1f to %0.1f cycles before the first edge and %0.1f after it, new ones from %0.1f cycles after the last edge",
                     old_first, old_last, between, new_first));
    else
      note($sformatf("guard 0: old events entering %0.1f to %0.1f cycles before the edge, new ones from %0.1f cycles after it",
                     old_first, old_last, new_first));

    // Old singles dropped, the new ones paired
    if (forwarded_then != 32'h0)
      fail($sformatf("guard 0, %s: %0d singles forwarded before the hold-off", edges_text, forwarded_then));
    check_pairs($sformatf("guard 0, coincidences waiting at %s", edges_text));
    reg_expect(C_EPOCH_DROP, 32'd6, $sformatf("guard 0, %s: epoch drops", edges_text));
    reg_expect(C_FORWARDED, 32'd4, $sformatf("guard 0, %s: singles forwarded", edges_text));
    reg_expect(C_PAIRS, 32'd2, $sformatf("guard 0, %s: pairs formed", edges_text));
    reg_expect(C_SENT, 32'd2, $sformatf("guard 0, %s: pairs sent", edges_text));
    reg_expect(C_MULTIPLES, 32'd0, $sformatf("guard 0, %s: multiples", edges_text));
    reg_expect(C_LATE, 32'd0, $sformatf("guard 0, %s: late singles", edges_text));
  endtask

  // Every link at full rate as in the backlog case, then sync edges at the
  // given spacings once the last event has entered. No old single may be
  // forwarded or pair after the first edge, and every one is an epoch drop
  // but for the few that the clear removes. Two coincidences on lanes 0 and
  // 2 entering about 20 to 60 cycles after the last edge, while the backlog
  // is dropped, must pair with no late single. They wait out the hold-off,
  // so the forward count read across the edges excludes them.
  task sync_close_zero_backlog(input int spacings [$], input int frames = ZERO_GUARD_FRAMES);
    realtime t_first;
    realtime t_last;
    real entry;
    real new_first;
    real new_last;
    longint edge_cycle;
    longint start;
    longint taken;
    longint cleared;
    longint left;
    int first_plan;
    int new_plan;
    int after_edge;
    int received;
    int new_pairs [string];
    bit backlog;
    bit final_epoch;
    string edges_text;
    logic [31:0] value;
    logic [31:0] forwarded_then;
    logic [31:0] forwarded;
    logic [31:0] drops;
    if (spacings.size() > 0) edges_text = $sformatf("two sync edges %0d cycles apart", spacings[0]);
    else edges_text = "one sync edge";
    note($sformatf("guard 0: backlog of %0d coincident frames a link at %s", frames, edges_text));
    backlog = 0.2 * (clk_period / link_period) > 1.0 / 6.0;
    clear_counters(1'b0);
    for (int k = 0; k < 4; k++) reg_write(lane_counter(k, L_TAKEN), 32'h0);
    first_plan = plans.size();
    stream_reset_counts();
    stream(frames, 4'hF, 600, 10, 1'b1);
    for (int i = first_plan; i < plans.size(); i++) plans[i].optional = 1'b1;

    // First edge 30 cycles after the last frame. Every event of the stream
    // has entered by then, and where no backlog builds the merge has
    // forwarded the last complete heads, so that the clear finds none of
    // them in its stages.
    while (!links_idle()) #(clk_period);
    if (last_frame_end + 30.0 * clk_period > $realtime) #(last_frame_end + 30.0 * clk_period - $realtime);
    clock_aligned(0, t_first);
    edge_cycle = longint'((t_first - 0.37) / clk_period);
    t_last = t_first;
    foreach (spacings[i]) t_last += spacings[i] * clk_period;
    final_epoch = epoch ^ 1'(spacings.size() + 1);
    if (guard_end_after(t_first) - (last_frame_end + 4.0 * clk_period) < 2.0 * clk_period)
      fail("bench: guard 0 backlog's last event enters less than 2 cycles before the edge's mark");

    // New coincidences in the time base of the last edge
    new_plan = plans.size();
    queue_timed_coincidence(0, 2, t_last + 16.0 * clk_period, t_last + 30.0 * clk_period,
                            stamp_after(t_last + 16.0 * clk_period, t_last), final_epoch, 1'b0);
    queue_timed_coincidence(0, 2, t_last + 44.0 * clk_period, t_last + 58.0 * clk_period,
                            stamp_after(t_last + 44.0 * clk_period, t_last), final_epoch, 1'b0);
    for (int i = new_plan; i < plans.size(); i++) new_pairs[$sformatf("%022h", plans[i].pair)] = 1;

    // Edges, and a read of the forward count across them
    fork
      sync_edges(t_first, spacings);
      begin
        #(t_first + 10.0 - $realtime);
        reg_read(C_FORWARDED, forwarded_then);
      end
    join
    drain();

    // New events after the last edge
    new_first = 1.0e9;
    new_last = -1.0e9;
    for (int i = new_plan; i < plans.size(); i++) begin
      for (int side = 0; side < 2; side++) begin
        entry = entry_after((side == 0) ? plans[i].frame_a : plans[i].frame_b, t_last);
        if (entry < new_first) new_first = entry;
        if (entry > new_last) new_last = entry;
      end
    end
    if (new_first < 7.7 || new_last > 70.0)
      fail($sformatf("bench: guard 0 new events enter %0.1f to %0.1f cycles after the last edge, not from 5 after its mark to 70",
                     new_first, new_last));

    // Pairs after the first edge: only the new ones
    after_edge = 0;
    received = pins.got_pairs.size();
    foreach (pins.got_cycles[i]) begin
      start = pins.got_cycles[i] - 5 - edge_cycle;
      if (start > 10 && !new_pairs.exists($sformatf("%022h", pins.got_pairs[i]))) begin
        after_edge++;
        if (after_edge <= 5)
          fail($sformatf("guard 0 backlog: old pair started %0d cycles after the first edge: %s", start, pair_text(pins.got_pairs[i])));
      end
    end
    if (after_edge > 5) fail($sformatf("guard 0 backlog: %0d old pairs in all started after the first edge", after_edge));
    check_pairs($sformatf("guard 0 backlog at %s", edges_text));

    // Every single taken is forwarded before the edge, dropped as old,
    // cleared at the edge or one of the four new ones
    taken = 0;
    for (int k = 0; k < 4; k++) begin
      reg_read(lane_counter(k, L_TAKEN), value);
      taken += longint'(value);
    end
    reg_read(C_FORWARDED, forwarded);
    reg_read(C_EPOCH_DROP, drops);
    cleared = taken - longint'(forwarded) - longint'(drops);
    left = 4 * frames - longint'(forwarded_then);
    note($sformatf("guard 0 backlog: %0d singles left at the first edge, %0d epoch drops, %0d cleared at the edge, new events entering %0.1f to %0.1f cycles after the last edge, %0d forwarded after it",
                   left, drops, cleared, new_first, new_last, longint'(forwarded) - longint'(forwarded_then)));
    if (taken != 4 * frames + 4)
      fail($sformatf("guard 0 backlog: %0d singles taken, expected %0d", taken, 4 * frames + 4));
    if (longint'(forwarded) - longint'(forwarded_then) != 4)
      fail($sformatf("guard 0 backlog: %0d singles forwarded after the first edge, expected the 4 new ones",
                     longint'(forwarded) - longint'(forwarded_then)));
    if (cleared < 0 || cleared > 4)
      fail($sformatf("guard 0 backlog: %0d singles taken, not %0d forwarded plus %0d epoch drops plus at most 4 cleared",
                     taken, forwarded, drops));
    if (backlog && left < 200)
      fail($sformatf("bench: only %0d singles left at the first edge with guard 0, no backlog", left));
    reg_expect(C_SENT, 32'(received), "guard 0 backlog: pairs sent");
    reg_expect(C_LATE, 32'h0, "guard 0 backlog: late singles");
  endtask

  // Resets alone, together, at minimum length and across a crossing
  task test_reset();
    logic [31:0] value;
    real first_reset;
    real first_gap;
    int id_a;
    int id_b;
    // The run starts from the simulator's random state: reset at minimum length
    note("reset at minimum length from the start state");
    if (!$value$plusargs("first_reset_ns=%f", first_reset)) first_reset = 50.0;
    if (!$value$plusargs("first_gap_ns=%f", first_gap)) first_gap = 100.0;
    chip_reset(first_reset);
    spi_cs_rise = $realtime + first_gap - 100.0;
    pins.rx_enable = 1'b1;
    reg_write(R_WIN_IDLE, 32'h456);
    reg_expect(R_WIN_IDLE, 32'h456, "WIN_IDLE written 100 ns after reset");
    reg_expect(R_STATUS, 32'h40, "STATUS after reset from the start state");
    reg_expect(R_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset from the start state");
    reg_expect(R_LINK_CTRL, 32'h0, "LINK_CTRL after reset from the start state");
    reg_expect(R_ENERGY_WIN, ENERGY_WIN_RESET, "ENERGY_WIN after reset from the start state");
    reg_expect(R_ID, PART_ID, "ID after reset from the start state");
    reg_expect(C_SENT, 32'h0, "pairs sent after reset from the start state");
    if (pins.irq !== 1'b0) fail("irq after reset from the start state");
    if (pins.got_pairs.size() != 0) fail("pairs left the chip after reset");
    set_register(R_WIN_IDLE, 1024);

    // rst_n in mid-traffic
    note("rst_n in mid-traffic");
    load_directed_all();
    enable_all();
    stream_reset_counts();
    stream(300, 4'hF);
    #(15000.0 * link_scale);
    reset_pulse();
    begin
      realtime t_reset;
      t_reset = $realtime;
      foreach (plans[i])
        if (schedule_start(plans[i].frame_b) > t_reset - 3000.0) plans[i].optional = 1'b1;
    end
    settings_to_reset_values();
    spi_cs_rise = $realtime;
    reg_expect(R_LANE_CTRL, 32'h0, "LANE_CTRL after rst_n in mid-traffic");
    reg_expect(R_HOLDOFF, 32'd256, "HOLDOFF after rst_n in mid-traffic");
    while (!links_idle()) #(100.0);
    cycles(300);
    reg_expect(lane_counter(0, L_ACCEPTED), 32'h0, "events accepted while links are disabled after reset");
    reg_expect(C_FORWARDED, 32'h0, "singles forwarded after reset with links disabled");
    check_pairs("rst_n in mid-traffic");
    enable_all();
    stream_reset_counts();
    stream(100, 4'hF);
    drain();
    check_pairs("after rst_n");
    check_stream_counters("after rst_n", 4'hF);

    // rst_n while lane 3 drains a backlog from its singles buffer, one core
    // cycle later each time, so that one reset meets a buffer read in flight.
    // The merge holds each lane 3 single for the hold-off, since the other
    // lanes stay silent. Nothing may leave the lanes after the reset.
    note("rst_n while a singles buffer drains");
    for (int j = 0; j < 10; j++) begin
      realtime t_start;
      enable_all();
      t_start = $realtime;
      stream(60, 4'b1000);
      #(t_start + 30.0 + (450 + j) * clk_period - $realtime);
      reset_pulse();
      settings_to_reset_values();
      spi_cs_rise = $realtime;
      while (!links_idle()) #(100.0);
      cycles(300);
      reg_expect(lane_counter(3, L_TAKEN), 32'h0, $sformatf("lane 3 singles taken after a reset at drain step %0d", j));
      reg_expect(C_FORWARDED, 32'h0, $sformatf("singles forwarded after a reset at drain step %0d", j));
    end

    // rst_n across the crossing of one event, each nanosecond step of a few cycles
    note("rst_n across the link crossing of an event");
    for (int j = 0; j < 10; j++) begin
      realtime t_end;
      int id;
      logic [79:0] ev;
      ev = directed_event(KEPT, 250, module_time($realtime));
      id = send_frame(1, 3, ev);
      while (!frame_start_time.exists(id)) #(5.0);
      t_end = frame_start_time[id] + 80.0 * link_scale + j * 9.3 * link_scale;
      if (t_end > $realtime) #(t_end - $realtime);
      reset_pulse();
      settings_to_reset_values();
      spi_cs_rise = $realtime;
      enable_all();
      coincidence(1, 2, 100.0, id_a, id_b);
      drain();
      reg_expect(lane_counter(1, L_ACCEPTED), 32'h1, $sformatf("lane 1 events after a reset at step %0d", j));
      check_pairs($sformatf("reset step %0d", j));
    end

    // Link soft reset across the crossing: assertion and release
    note("link soft reset across the link crossing");
    clear_counters();
    for (int j = 0; j < 10; j++) begin
      realtime t_edge;
      int id_before;
      int id_after;
      int ia;
      int ib;
      logic [79:0] ev;
      t_edge = $realtime + 100.0 + spi_lead + 55 * spi_period;
      // event whose crossing meets the reset
      coincidence(2, 1, t_edge - $realtime - 60.0 + j * 9.1, ia, ib);
      plans[plans.size() - 1].optional = 1'b1;
      reg_write(R_LINK_CTRL, 32'h4F);
      // frames at full rate across the release
      t_edge = $realtime + 100.0 + spi_lead + 55 * spi_period;
      for (int f = 0; f < 8; f++) begin
        coincidence(2, 0, t_edge - $realtime - 100.0 + j * 3.3 + f * 100.0 * link_scale, ia, ib);
        if (t_edge - 100.0 + j * 3.3 + f * 100.0 * link_scale < t_edge + 150.0) plans[plans.size() - 1].optional = 1'b1;
      end
      reg_write(R_LINK_CTRL, 32'h0F);
      drain();
      check_pairs($sformatf("soft reset step %0d", j));
    end
    reg_expect(lane_counter(2, L_FRAMING), 32'h0, "link 2 framing errors after soft resets");

    // spi_cs_n alone: a cut transfer does nothing and the next one 100 ns later works
    note("chip select resets");
    spi_transfer(40, {8'h02, R_COINC_WIN, 32'h00000077, 8'h00}, value);
    reg_write(R_COINC_WIN, 32'h66, 50.0);
    reg_expect(R_COINC_WIN, 32'h66, "COINC_WIN after a cut transfer and a full one");
    set_register(R_COINC_WIN, 48);

    // All resets together: rst_n while a link is in soft reset and a transfer runs
    note("all resets together");
    reg_write(R_LINK_CTRL, 32'h8F);
    fork
      spi_transfer(56, {8'h02, R_RETENTION, 32'h00000555, 8'h00}, value);
      begin
        #(spi_lead + 30.3 * spi_period);
        reset_pulse();
      end
    join
    settings_to_reset_values();
    reg_expect(R_LINK_CTRL, 32'h0, "LINK_CTRL after rst_n during a soft reset");
    reg_expect(R_RETENTION, 32'd400, "RETENTION after a write cut by rst_n");
    enable_all();
    stream_reset_counts();
    stream(60, 4'hF);
    drain();
    check_pairs("after all resets together");
    check_stream_counters("after all resets together", 4'hF);
  endtask


  // Offsets reorder singles within a lane
  task test_offsets();
    chip_reset();
    run_case("top_r3", 1'b0);
    chip_reset();
    run_case("top_offsets", 1'b0);
  endtask

  // A disabled lane and a silent link
  task test_lanes();
    chip_reset();
    run_case("top_lane_disabled", 1'b0);
    for (int k = 0; k < 4; k++) reg_expect(lane_counter(k, L_BUFFER_DROP), 32'h0, "buffer drops with a lane disabled");
    chip_reset();
    run_case("top_silent_link", 1'b0);
    for (int k = 0; k < 4; k++) reg_expect(lane_counter(k, L_BUFFER_DROP), 32'h0, "buffer drops with a silent link");
  endtask

  // High link load, a burst after a long hold-off and the pair FIFO pause
  task test_load();
    chip_reset();
    run_case("top_load95", 1'b0);
    reg_expect(C_LATE, 32'h0, "late singles at 95% load");
    chip_reset();
    run_case("top_holdoff_burst", 1'b0);
    pair_pause();
  endtask

  // ------------------------------------------------------------------
  // Pair FIFO pause

  localparam int PAUSE_GROUPS = 1014;
  localparam int PAUSE_GROUP_COUNTS = 2400;
  localparam int PAUSE_LEAD = 110;
  localparam int WINDOW_ENTRIES = 12;
  localparam int PAIR_FIFO_ENTRIES = 8;

  logic [41:0] window_single [WINDOW_ENTRIES];
  int window_frame [WINDOW_ENTRIES];
  bit window_valid [WINDOW_ENTRIES];
  bit window_paired [WINDOW_ENTRIES];
  int window_pairs = 0;
  int window_multiples = 0;
  int window_overflows = 0;

  function void window_clear();
    for (int e = 0; e < WINDOW_ENTRIES; e++) begin
      window_valid[e] = 1'b0;
      window_paired[e] = 1'b0;
    end
    window_pairs = 0;
    window_multiples = 0;
    window_overflows = 0;
  endfunction

  // Insert one forwarded single into the bench's window, entry 0 newest,
  // and plan the pair it forms
  function void window_insert(logic [41:0] s, int frame);
    int match_count;
    int pick;
    int d;
    bit retire [WINDOW_ENTRIES];
    match_count = 0;
    pick = -1;
    for (int e = 0; e < WINDOW_ENTRIES; e++) begin
      retire[e] = 1'b0;
      if (window_valid[e]) begin
        d = ts_diff(int'(s[41:22]), int'(window_single[e][41:22]));
        retire[e] = d > set_retention;
        if (!window_paired[e] && window_single[e][1] != s[1] && d <= set_window && d >= -set_window) begin
          match_count++;
          if (pick < 0) pick = e;
        end
      end
    end
    if (pick >= 0) begin
      plan_pair(make_pair(s, window_single[pick], match_count > 1, 1'b0, epoch),
                s[1] ? window_frame[pick] : frame, s[1] ? frame : window_frame[pick]);
      window_paired[pick] = 1'b1;
      window_pairs++;
      if (match_count > 1) window_multiples++;
    end
    if (window_valid[WINDOW_ENTRIES - 1] && !retire[WINDOW_ENTRIES - 1]) window_overflows++;
    for (int e = WINDOW_ENTRIES - 1; e > 0; e--) begin
      window_single[e] = window_single[e - 1];
      window_frame[e] = window_frame[e - 1];
      window_valid[e] = window_valid[e - 1] && !retire[e - 1];
      window_paired[e] = window_paired[e - 1];
    end
    window_single[0] = s;
    window_frame[0] = frame;
    window_valid[0] = 1'b1;
    window_paired[0] = pick >= 0;
  endfunction

  // Send groups of twelve singles a few counts apart, six of head A on lanes
  // 0 and 1 first, then six of head B on lanes 2 and 3, so that every B
  // single pairs with an A entry. That is 0.2 pairs a cycle against the
  // link's 0.167, so the pair FIFO fills and a backlog builds in the singles
  // buffers, and the merge then releases B singles back to back between
  // pauses. One more single on every lane, apart in time, keeps a head in
  // every lane until the last group has gone.
  //
  // The backlog grows by half a single a lane every group. Lanes 1 to 3
  // start their frames PAUSE_LEAD link cycles after lane 0, still within the
  // modules' 150 cycles from timestamp to frame, so lane 0's buffer holds a
  // few singles more than theirs. Over PAUSE_GROUPS groups lane 0 peaks at
  // 509 stored singles, three below full, and the others near 503, so the
  // full compare is tested on counts just below 512.
  task pair_pause();
    longint start_cycle [4];
    int unsigned t0;
    int unsigned t;
    logic [79:0] ev;
    logic [41:0] s;
    int kind;
    int id;
    int k;
    int i;
    int singles;
    int frames [4];
    int held;
    int received_then;
    int run;
    int longest;
    longint gap;
    bit backlog;
    int unsigned group_counts;
    note($sformatf("pair FIFO pause: %0d groups, a pair from every B single at up to one a cycle", PAUSE_GROUPS));

    // Space the groups' timestamps as their frames, 30 link cycles apart. The
    // groups offer 0.2 pairs a link cycle.
    group_counts = int'(PAUSE_GROUP_COUNTS * link_scale);
    backlog = 0.2 * (clk_period / link_period) > 1.0 / 6.0;
    if (!backlog)
      clock_note($sformatf("links at %0.2f ns bound the groups to %0.3f pairs a cycle, under the output link's one in six, so no backlog builds and the pair FIFO never pauses the merge; checking that every pair leaves as it forms instead (the hold-off burst case pauses it at this clock set)",
                           link_period, 0.2 * (clk_period / link_period)));
    chip_reset();
    load_directed_all();
    enable_all();
    window_clear();
    for (int lane = 0; lane < 4; lane++) begin
      start_cycle[lane] = link_cycle_at(lane, $realtime + 200.0) + ((lane == 0) ? 0 : PAUSE_LEAD);
      frames[lane] = 0;
    end
    t0 = (module_time($realtime + 200.0) - 600) & TS_MASK;

    // Queue the frames in time order and plan the pairs of the window
    singles = 0;
    for (int g = 0; g <= PAUSE_GROUPS; g++) begin
      for (int slot = 0; slot < ((g < PAUSE_GROUPS) ? 12 : 4); slot++) begin
        if (g < PAUSE_GROUPS) begin
          k = ((slot >= 6) ? 2 : 0) + slot % 2;
          i = (slot % 6) / 2;
          t = t0 + group_counts * g + slot;
        end else begin
          k = slot;
          i = 0;
          t = t0 + group_counts * g + 100 * k;
        end
        ev = directed_event(KEPT, 200 + ((3 * g + i) * 7 + k * 13) % 100, (t - lane_offset[k]) & TS_MASK);
        s = expected_single(ev, k, kind);
        if (kind != KEPT || s[41:22] != 20'(t)) fail($sformatf("pair pause: lane %0d event %0d not kept at %0d", k, 3 * g + i, t));
        id = send_frame_at(k, start_cycle[k] + 10 * (3 * g + i), ev);
        frames[k]++;
        window_insert(s, id);
        singles++;
      end
    end
    note($sformatf("pair pause: %0d singles, %0d pairs, %0d multiples and %0d overflows planned",
                   singles, window_pairs, window_multiples, window_overflows));
    pins.first_pair_start = -1;
    pins.pairs_timed = 0;
    pins.pair_starts.delete();

    // Count the pairs still to come once every single is in its lane. More
    // than the pair FIFO and the pipeline behind it hold means the merge held
    // singles back.
    while (!links_idle()) #(10.0);
    #(100.0 * clk_period);
    received_then = pins.got_pairs.size();
    held = window_pairs - received_then;
    note($sformatf("pair pause: %0d of %0d pairs still to leave 100 cycles after the last frame", held, window_pairs));
    if (backlog && held <= PAIR_FIFO_ENTRIES + 6)
      fail($sformatf("pair pause: only %0d pairs left after the traffic, the merge never held singles back", held));
    if (!backlog && held > PAIR_FIFO_ENTRIES + 6)
      fail($sformatf("pair pause: %0d pairs left after the traffic with no backlog offered", held));

    drain();

    // Every pair once, at the link rate while the backlog lasted
    longest = 0;
    run = 0;
    for (int i = 1; i < pins.pair_starts.size(); i++) begin
      gap = pins.pair_starts[i] - pins.pair_starts[i - 1];
      if (gap < 6) fail($sformatf("pair pause: pairs %0d cycles apart on the output link", gap));
      if (gap == 6) run++;
      else run = 0;
      if (run > longest) longest = run;
    end
    note($sformatf("pair pause: %0d pairs on the link, longest run %0d pairs at 6 cycles", pins.pair_starts.size(), longest + 1));
    if (backlog && longest + 1 < window_pairs - 12)
      fail($sformatf("pair pause: longest run at the link rate %0d pairs of %0d", longest + 1, window_pairs));
    check_pairs("pair pause");
    reg_expect(C_PAIR_DROPS, 32'h0, "pair pause: pair FIFO drops");
    reg_expect(C_PAIRS, 32'(window_pairs), "pair pause: pairs formed");
    reg_expect(C_SENT, 32'(window_pairs), "pair pause: pairs sent");
    reg_expect(C_FORWARDED, 32'(singles), "pair pause: singles forwarded");
    reg_expect(C_MULTIPLES, 32'(window_multiples), "pair pause: multiples");
    reg_expect(C_OVERFLOWS, 32'(window_overflows), "pair pause: window overflows");
    reg_expect(C_LATE, 32'h0, "pair pause: late singles");
    for (int k = 0; k < 4; k++) begin
      reg_expect(lane_counter(k, L_ACCEPTED), 32'(frames[k]), $sformatf("pair pause: lane %0d events accepted", k));
      reg_expect(lane_counter(k, L_TAKEN), 32'(frames[k]), $sformatf("pair pause: lane %0d singles taken", k));
      reg_expect(lane_counter(k, L_BUFFER_DROP), 32'h0, $sformatf("pair pause: lane %0d buffer drops", k));
    end
  endtask

  // Wait until the core cycle count, and so the arrival stamp, has bit 13 at
  // 0 for at least the given number of cycles
  task wait_stamp_low(input int span);
    longint count;
    count = longint'(($realtime - reset_rise) / clk_period) - 3;
    if ((count % 16384) > 8192 - span - 100) #((16384 - (count % 16384) + 100) * clk_period);
  endtask

  // Window idle clear across a wrap, and hold-off near 1,024 and beyond
  task test_holdoff();
    int id_a;
    int id_b;
    logic [31:0] value;
    chip_reset();
    load_directed_all();
    enable_all();

    // One single, a quiet period of 2^20 + 5 counts, then one more
    note("window entry across a timestamp wrap");
    begin
      int unsigned ts;
      logic [79:0] first_event;
      logic [79:0] second_event;
      ts = (module_time($realtime + 100.0) - 600) & TS_MASK;
      first_event = directed_event(KEPT, 250, ts);
      second_event = directed_event(KEPT, 260, (ts + 5) & TS_MASK);
      void'(send_frame(0, 10, first_event));
      #((1048581.0 / 8.0));
      void'(send_frame(2, 10, second_event));
      drain();
      if (pins.got_pairs.size() != 0) fail($sformatf("%0d pairs across a wrap of the timestamps", pins.got_pairs.size()));
      check_pairs("wrap");
      reg_expect(C_FORWARDED, 32'd2, "singles forwarded around the wrap");
      reg_expect(C_PAIRS, 32'd0, "pairs formed around the wrap");
    end

    // Two heads in the same cycle with lane 3 quiet, hold-off near and past 1,024
    note("hold-off of 1,023 and 1,500 cycles");
    for (int h = 0; h < 2; h++) begin
      set_register(R_WIN_IDLE, 5000);
      set_register(R_HOLDOFF, (h == 0) ? 1023 : 1500);
      for (int j = 0; j < 3; j++) begin
        realtime t_frames;
        longint budget;
        coincidence(0, 2, 200.0 + j * 3.4, id_a, id_b);
        t_frames = $realtime + 200.0;
        while (pins.got_pairs.size() == 0 && $realtime < t_frames + (set_holdoff + 1200) * clk_period) #(10.0);
        budget = longint'((($realtime - t_frames) / clk_period));
        note($sformatf("hold-off %0d: pair left %0d cycles after the frames", set_holdoff, budget));
        if (budget > set_holdoff + 80) fail($sformatf("hold-off %0d: pair after %0d cycles", set_holdoff, budget));
        drain();
        check_pairs($sformatf("hold-off %0d step %0d", set_holdoff, j));
      end
    end

    // A lane 1 single waits alone, and an older one from lane 2 arrives
    // within the hold-off: the merge must forward the older one first. Eight
    // rounds pass through every entry of the lane 1 FIFO, with arrival stamps
    // that have bit 13 at 0.
    note("older single arriving within the hold-off");
    set_register(R_HOLDOFF, 256);
    set_register(R_WIN_IDLE, 1024);
    clear_counters();
    wait_stamp_low(8 * (set_holdoff + 60));
    for (int n = 0; n < 8; n++) begin
      int unsigned ts;
      ts = (module_time($realtime + 100.0) - 600) & TS_MASK;
      void'(send_frame_at(1, link_cycle_at(1, $realtime + 100.0), directed_event(KEPT, 250, ts)));
      void'(send_frame_at(2, link_cycle_at(2, $realtime + 400.0), directed_event(KEPT, 260, (ts - 100) & TS_MASK)));
      #((set_holdoff + 60) * clk_period);
    end
    drain();
    check_pairs("older single within the hold-off");
    reg_expect(C_FORWARDED, 32'd16, "singles forwarded with older singles arriving late");
    reg_expect(C_LATE, 32'd0, "late singles with older singles arriving within the hold-off");

    divider_boundary();
  endtask

  // Sums (183, 200, 200, 217) put Y just above 16 on the 32 x 32 grid: the
  // Y divider's remainder after its first two steps has bit 5 set, and that
  // bit alone keeps Y off 17. On the 64 x 64 grid (188, 200, 200, 212) put Y
  // 0.04 below 33. The map word one row above is loaded invalid, so a wrong
  // Y drops the single.
  task divider_boundary();
    int id [4];
    int unsigned ts;
    logic [79:0] ev [4];
    logic [41:0] s [4];
    int kind;
    int a;
    int d;
    a = (GRID_BITS == 6) ? 188 : 183;
    d = 400 - a;
    note("Y divider at a quotient boundary");
    for (int k = 0; k < 4; k++) mem_write_word(k, 0, SHAPE_ADDRESS + (1 << GRID_BITS), 48'h0);
    clear_counters(1'b0);
    for (int n = 0; n < 4; n++) begin
      ts = (module_time($realtime + 200.0) - 600) & TS_MASK;
      for (int k = 0; k < 4; k++) begin
        ev[k] = make_event(a, 200, 200, d, 240 + 10 * k, (ts + 400 * (k % 2) + 3 * (k / 2)) & TS_MASK);
        if (map_address(ev[k], GRID_BITS) != 12'(SHAPE_ADDRESS)) fail("bench: divider operands leave the middle map word");
        s[k] = expected_single(ev[k], k, kind);
        id[k] = send_frame_at(k, link_cycle_at(k, $realtime + 200.0), ev[k]);
      end
      plan_pair(make_pair(s[0], s[2], 1'b0, 1'b0, epoch), id[0], id[2]);
      plan_pair(make_pair(s[1], s[3], 1'b0, 1'b0, epoch), id[1], id[3]);
      #(400.0);
    end
    drain();
    check_pairs("Y divider at a quotient boundary");
    reg_expect(C_PAIRS, 32'd8, "pairs of events at a Y quotient boundary");
  endtask


  // ------------------------------------------------------------------
  // BIST start over the merge's last single

  // A start is refused unless every lane is disabled and idle and the merge
  // is empty. The merge's last single spends one cycle in its select stage,
  // between the pop and the forwarded-single register, and only when the
  // single before it left at least two cycles earlier. Lane 3 is enabled and
  // silent and the hold-off is at its largest, so the merge holds every
  // single of lanes 0 to 2 while their buffers fill. Clearing LANE_CTRL
  // releases the backlog at one single a cycle, and the start lands a given
  // number of core cycles after the earliest moment that SPI allows. Lane 2
  // holds SWEEP_TAIL more singles, 40 ns younger than their neighbours, which
  // drain alone at the buffer's rate of one in two cycles, so its last single
  // passes the select stage with no other single around it.
  localparam int SWEEP_TAIL = 16;
  localparam int SWEEP_STEP = 16;
  localparam int BIST_RUN_CYCLES = 10260;

  int sweep_frames = 0;
  int sweep_points = 0;
  bit sweep_refusal_seen = 1'b0;
  longint sweep_forwarded = 0;
  logic [31:0] sweep_results = 32'h0;
  bit sweep_outcome [int];

  // Time of rising edge number of the next SPI transfer, started as early as SPI allows
  function realtime next_edge_time(int number);
    realtime start;
    start = (spi_cs_rise + 100.0 > $realtime) ? spi_cs_rise + 100.0 : $realtime;
    return start + spi_lead + real'(number - 1) * spi_period;
  endfunction

  // Load lanes 0 to 2 with one map entry and one calibration word, the same
  // in each lane, so that MEM_ADDR is written once for each memory. BIST
  // leaves MEM_WDATA_HI alone, so the first load writes it for all.
  localparam logic [47:0] SWEEP_CAL = {16'h8000, 14'd0, 6'd20, 6'd40, 6'd50};

  task sweep_load(input bit high_part = 1'b0);
    if (high_part) reg_write(R_MEM_WDATA_HI, {16'h0, SWEEP_CAL[47:32]});
    for (int memory = 0; memory < 2; memory++) begin
      for (int k = 0; k < 3; k++) begin
        reg_write(R_MEM_CTRL, 32'(k) | (32'(memory) << 4));
        if (k == 0) reg_write(R_MEM_ADDR, (memory == 0) ? 32'(SHAPE_ADDRESS) : 32'h10);
        if (memory == 0) begin
          map_image[k][SHAPE_ADDRESS] = 16'h8010;
          reg_write(R_MEM_WDATA_LO, 32'h8010);
        end else begin
          cal_image[k][8'h10] = SWEEP_CAL;
          reg_write(R_MEM_WDATA_LO, SWEEP_CAL[31:0]);
        end
      end
    end
  endtask

  // Wait until the lanes, the merge and memory access read idle in STATUS
  task sweep_wait_idle(input string name);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_read(R_STATUS, status);
      if (status[5:2] == 4'd0 && status[6] && !status[7] && !status[1]) return;
    end
    fail($sformatf("%s: STATUS 0x%02h, the chip never went idle", name, status[7:0]));
  endtask

  task sweep_point(input int delay, output bit accepted);
    logic [31:0] value;
    longint start_cycle [3];
    realtime t0;
    int unsigned stamp;
    string name;
    name = $sformatf("BIST start +%0d cycles", delay);
    sweep_points++;
    reg_write(R_LANE_CTRL, 32'hF);
    t0 = $realtime + 50.0;
    for (int k = 0; k < 3; k++) start_cycle[k] = link_cycle_at(k, t0);
    for (int i = 0; i < sweep_frames + SWEEP_TAIL; i++) begin
      stamp = (module_time(t0 + i * 10 * link_period) - 600) & TS_MASK;
      if (i < sweep_frames) begin
        void'(send_frame_at(0, start_cycle[0] + 10 * i, directed_event(KEPT, 250, stamp)));
        void'(send_frame_at(1, start_cycle[1] + 10 * i, directed_event(KEPT, 250, stamp)));
      end
      void'(send_frame_at(2, start_cycle[2] + 10 * i, directed_event(KEPT, 250, (stamp + 320) & TS_MASK)));
    end
    while (!links_idle()) #(20.0);
    #(400.0);

    // Start the release at one phase of clk in every point, so that the
    // delay alone moves the start against the backlog's last single
    @(posedge pins.clk);
    #(0.3 * clk_period);
    reg_write(R_LANE_CTRL, 32'h0);
    if (spi_cs_rise + 100.0 > $realtime) #(spi_cs_rise + 100.0 - $realtime);
    #(delay * clk_period);
    reg_write(R_BIST_CTRL, 32'h1);
    reg_read(R_BIST_STATUS, value);
    if (value[2]) begin
      accepted = 1'b0;
      if (value[1] || {value[3], value[0]} != {sweep_results[3], sweep_results[0]})
        fail($sformatf("%s: BIST_STATUS 0x%h after a refused start, expected the last run's done 0x%h", name, value,
                       sweep_results[3:0] & 4'h9));

      // The status bit stays set, so only the first refusal is judged by it
      if (!sweep_refusal_seen) begin
        reg_read(R_IRQ_STATUS, value);
        if (!value[1]) fail($sformatf("%s: refused start without IRQ_STATUS bit 1 (0x%02h)", name, value[7:0]));
        sweep_refusal_seen = 1'b1;
      end
    end else if (value[1]) begin
      accepted = 1'b1;
      for (int i = 0; i < 30 && !value[0]; i++) reg_read(R_BIST_STATUS, value);
      if (value[3:0] != 4'h9) fail($sformatf("%s: BIST_STATUS 0x%h after the run, expected 0x9", name, value));
      sweep_results = value;
      reg_expect(R_BIST_FAIL, 32'h0, $sformatf("%s: BIST_FAIL after a run on fault-free memories", name));
      reg_expect(R_BIST_CYCLES, BIST_RUN_CYCLES, $sformatf("%s: BIST_CYCLES", name));
    end else begin
      accepted = 1'b0;
      fail($sformatf("%s: BIST_STATUS 0x%h, neither refused nor running", name, value));
    end
    sweep_wait_idle(name);
    sweep_forwarded += 3 * sweep_frames + SWEEP_TAIL;
    if (accepted) note($sformatf("%s: accepted, run passed", name));
    else note($sformatf("%s: refused", name));
    sweep_outcome[delay] = accepted;
    if (accepted) sweep_load();
  endtask

  // A fresh run starts with a chip reset, and one after the bist run's own
  // tests goes on from their state
  task test_bist_start(input bit fresh = 1'b1);
    realtime transfer;
    realtime sending;
    logic [31:0] value;
    int estimate;
    int low;
    int high;
    int middle;
    int first_accepted;
    int last_refused;
    bit accepted;
    if (fresh) chip_reset();
    sweep_points = 0;
    sweep_results = 32'h0;
    sweep_refusal_seen = 1'b0;
    sweep_outcome.delete();

    // Size the backlog so that it outlasts the start transfer by about 30
    // cycles, and check that the release lands before the first single
    // waits out the hold-off
    transfer = spi_lead + 56 * spi_period + 150.0;
    sweep_frames = int'($ceil((transfer / clk_period - 2 * SWEEP_TAIL) / 3.0)) + 8;
    sending = (sweep_frames + SWEEP_TAIL + 1) * 10 * link_period + 400.0 + clk_period + transfer;
    note($sformatf("BIST start sweep: %0d frames on links 0 and 1 and %0d on link 2 a point, hold-off 4,095 cycles, link 3 silent",
                   sweep_frames, sweep_frames + SWEEP_TAIL));
    if (sending > 4095 * clk_period)
      fail($sformatf("bench: the sweep's frames take %0.0f ns, beyond the hold-off of %0.0f ns", sending, 4095 * clk_period));
    sweep_load(1'b1);
    set_register(R_HOLDOFF, 4095);
    reg_write(R_LINK_CTRL, 32'h7);
    links_on();
    reg_read(C_FORWARDED, value);
    sweep_forwarded = longint'(value);
    reg_read(R_BIST_STATUS, sweep_results);

    // Step coarsely from just below the estimated boundary to the first
    // accepted start, with a refused one below it
    estimate = 3 * sweep_frames + 2 * SWEEP_TAIL - int'(transfer / clk_period);
    if (estimate < 0) estimate = 0;
    sweep_point(estimate, accepted);
    high = accepted ? estimate : -1;
    low = accepted ? -1 : estimate;
    while (low < 0 && high > 0) begin
      middle = (high > SWEEP_STEP) ? high - SWEEP_STEP : 0;
      sweep_point(middle, accepted);
      if (accepted) high = middle;
      else low = middle;
    end
    while (high < 0 && low < 40 * SWEEP_STEP) begin
      sweep_point(low + SWEEP_STEP, accepted);
      if (accepted) high = low + SWEEP_STEP;
      else low = low + SWEEP_STEP;
    end
    if (high < 0) fail("BIST start sweep: no start accepted within the coarse steps");
    if (low < 0) fail("bench: the first start was accepted, so the backlog did not reach it");

    // Halve the step to the first accepted delay, then run every delay from
    // four below it to one past it. The merge only goes from busy to empty
    // here, so a start refused after a shorter accepted delay is a fault.
    while (low >= 0 && high - low > 1) begin
      middle = (low + high) / 2;
      sweep_point(middle, accepted);
      if (accepted) high = middle;
      else low = middle;
    end
    for (int d = high - 4; d <= high + 1; d++)
      if (d >= 0 && !sweep_outcome.exists(d)) sweep_point(d, accepted);

    first_accepted = -1;
    last_refused = -1;
    foreach (sweep_outcome[d]) begin
      if (sweep_outcome[d] && first_accepted < 0) first_accepted = d;
      if (!sweep_outcome[d]) last_refused = d;
    end
    if (last_refused > first_accepted)
      fail($sformatf("start accepted %0d cycles after the first delay and refused at %0d, later", first_accepted, last_refused));

    // Every single passes the merge whatever the start did
    reg_expect(C_FORWARDED, 32'(sweep_forwarded), "sweep: singles forwarded");
    for (int k = 0; k < 4; k++) reg_expect(lane_counter(k, L_BUFFER_DROP), 32'h0, $sformatf("sweep: lane %0d buffer drops", k));
    reg_expect(C_LATE, 32'h0, "sweep: late singles");
    note($sformatf("BIST start sweep: %0d points, last refused at +%0d, first accepted at +%0d", sweep_points, last_refused,
                   first_accepted));
    set_register(R_HOLDOFF, 256);
  endtask

  // ------------------------------------------------------------------
  // Link receiver resets in mid-traffic

  longint accepted_count [4];

  // Check the pairs, and the events accepted and framing errors of the lanes given
  task link_reset_check(input string name, input bit [3:0] lanes = 4'hF);
    logic [31:0] value;
    drain();
    check_pairs(name);
    for (int k = 0; k < 4; k++) begin
      if (lanes[k]) begin
        reg_read(lane_counter(k, L_ACCEPTED), value);
        if (longint'(value) != accepted_count[k])
          fail($sformatf("%s: lane %0d accepted %0d events, expected %0d", name, k, value, accepted_count[k]));
        reg_expect(lane_counter(k, L_FRAMING), 32'h0, $sformatf("%s: link %0d framing errors", name, k));
      end
    end
  endtask

  // First frames after a reset on every link, pairing link 0 with 2 and
  // link 1 with 3, with the pairs 1,000 counts apart
  task first_frames(input longint cycle [4]);
    int unsigned stamp;
    logic [79:0] ev [4];
    int id [4];
    int kind;
    stamp = (module_time($realtime) - 600) & TS_MASK;
    for (int k = 0; k < 4; k++) begin
      ev[k] = directed_event(KEPT, 250 + 5 * k, (stamp + 1000 * (k % 2) + 2 * (k / 2)) & TS_MASK);
      id[k] = send_frame_at(k, cycle[k], ev[k]);
      accepted_count[k]++;
    end
    plan_pair(make_pair(expected_single(ev[0], 0, kind), expected_single(ev[2], 2, kind), 1'b0, 1'b0, epoch), id[0], id[2]);
    plan_pair(make_pair(expected_single(ev[1], 1, kind), expected_single(ev[3], 3, kind), 1'b0, 1'b0, epoch), id[1], id[3]);
  endtask

  // Soft reset of link k in mid-traffic. Six frames end well before the
  // write lands, one is in progress when it lands, and during frames arrive
  // while the reset holds. The first frame 120 ns after the last edge of the
  // write that clears it meets a partner on the opposing head.
  task soft_reset_case(input int k, input int during);
    realtime set_edge;
    realtime clear_edge;
    realtime start;
    int unsigned stamp;
    logic [79:0] ev;
    logic [79:0] partner;
    int id;
    int id_partner;
    int kind;
    int p;
    string name;
    name = $sformatf("link %0d soft reset, %0d frames during it", k, during);
    p = (k + 2) % 4;

    // Plan around the last edge of the write that sets the reset
    set_edge = next_edge_time(56);
    for (int i = 0; i < 6; i++) begin
      start = set_edge - 1500.0 + 15 * link_period * i;
      void'(send_frame_at(k, link_cycle_at(k, start), directed_event(KEPT, 250, (module_time(start) - 600) & TS_MASK)));
    end
    accepted_count[k] += 6;
    void'(send_frame_at(k, link_cycle_at(k, set_edge - 2 * link_period),
                        directed_event(KEPT, 250, (module_time(set_edge) - 600) & TS_MASK)));
    reg_write(R_LINK_CTRL, 32'hF | (32'h10 << k));

    // Frames while the reset holds, and the count read meanwhile
    for (int i = 0; i < during; i++) begin
      start = $realtime + 1000.0 + 20 * link_period * i;
      void'(send_frame_at(k, link_cycle_at(k, start), directed_event(KEPT, 250, (module_time(start) - 600) & TS_MASK)));
    end
    reg_expect(lane_counter(k, L_ACCEPTED), 32'(accepted_count[k]), $sformatf("%s: lane %0d events accepted in the reset", name, k));

    // First frame 120 ns after the last edge of the write that clears it
    clear_edge = next_edge_time(56);
    start = clear_edge + 120.0;
    stamp = (module_time(start) - 600) & TS_MASK;
    ev = directed_event(KEPT, 250, stamp);
    partner = directed_event(KEPT, 260, (stamp + 2) & TS_MASK);
    id = send_frame_at(k, link_cycle_from(k, start), ev);
    id_partner = send_frame_at(p, link_cycle_from(p, start), partner);
    accepted_count[k]++;
    accepted_count[p]++;
    plan_pair(make_pair(expected_single(ev, k, kind), expected_single(partner, p, kind), 1'b0, 1'b0, epoch), id, id_partner);
    reg_write(R_LINK_CTRL, 32'hF);
    link_reset_check(name, (4'b1 << k) | (4'b1 << p));
    if (!frame_start_time.exists(id) || frame_start_time[id] < start || frame_start_time[id] - start > link_period + 0.5)
      fail("bench: first frame after the soft reset not sent within a link cycle of its time");
  endtask

  // Frames at a spacing of 12 link cycles on every link, partners 200 counts apart
  task reset_traffic(input int frames);
    realtime start;
    longint cycle [4];
    start = $realtime + 50.0;
    for (int k = 0; k < 4; k++) cycle[k] = link_cycle_at(k, start);
    for (int i = 0; i < frames; i++)
      for (int k = 0; k < 4; k++)
        void'(send_frame_at(k, cycle[k] + 12 * i,
                            directed_event(KEPT, 250, (module_time(start + 12 * i * link_period) - 600 + 200 * (k / 2)) & TS_MASK)));
  endtask

  // A fresh run loads the memories, and one after the link run's own tests
  // keeps their words through the chip reset that clears the counters
  task test_link_reset(input bit fresh = 1'b1);
    longint cycle [4];
    logic [31:0] value;
    string name;
    note("link receiver resets in mid-traffic");
    chip_reset();
    if (fresh) load_directed_all();
    enable_all();
    accepted_count = '{0, 0, 0, 0};

    // Soft reset of each link alone, with both parities of the frames that
    // a running receiver would have counted through it
    for (int k = 0; k < 4; k++) begin
      soft_reset_case(k, 2);
      soft_reset_case(k, 3);
    end

    // Chip reset in mid-traffic with every link clock running: the frames
    // around it give no event, and the first frames after the set-up pair
    name = "chip reset with the link clocks running";
    reset_traffic(20);
    #(800.0 * link_scale);
    chip_reset();
    pins.got_pairs.delete();
    pins.got_cycles.delete();
    plans.delete();
    while (!links_idle()) #(100.0);
    accepted_count = '{0, 0, 0, 0};
    enable_all();
    for (int k = 0; k < 4; k++) cycle[k] = link_cycle_at(k, $realtime + 100.0);
    first_frames(cycle);
    link_reset_check(name);

    // Chip reset with the link clocks stopped inside a frame after 2 and
    // then 1 complete frames. The clocks start again after the lanes and
    // links are enabled, and each lane must accept exactly the one frame
    // sent from about the seventh link clock edge on.
    for (int complete = 2; complete >= 1; complete--) begin
      int sent;
      name = $sformatf("chip reset with the link clocks stopped after %0d frames", complete);
      reset_traffic(complete + 1);
      do begin
        @(posedge pins.clk);
        sent = 0;
        for (int k = 0; k < 4; k++) if (schedule_q[k].size() == 0 && link_busy[k] && link_byte[k] >= 5) sent++;
      end while (sent < 4);
      for (int k = 0; k < 4; k++) begin
        link_hold[k] = 1'b1;
        link_drop[k] = 1'b1;
      end
      short_reset(12);
      pins.got_pairs.delete();
      pins.got_cycles.delete();
      plans.delete();
      accepted_count = '{0, 0, 0, 0};
      reg_write(R_LANE_CTRL, 32'hF);
      reg_write(R_LINK_CTRL, 32'hF);
      for (int k = 0; k < 4; k++) link_hold[k] = 1'b0;
      for (int k = 0; k < 4; k++) while (!link_running[k]) #(1.0);
      for (int k = 0; k < 4; k++) cycle[k] = link_cycle[k] + 6;
      first_frames(cycle);
      link_reset_check(name);
    end
    reg_expect(C_LATE, 32'h0, "link resets: late singles");
    note("link resets: no event from a receiver in reset, the first frames after each reset paired");
  endtask

  // rst_n low for a number of core cycles with the link clocks as they are
  task short_reset(input int low_cycles);
    @(posedge pins.clk);
    #(0.4 * clk_period);
    pins.rst_n = 1'b0;
    reset_fall = $realtime;
    cycles(low_cycles);
    pins.rst_n = 1'b1;
    reset_rise = $realtime;
    settings_to_reset_values();
    spi_cs_rise = $realtime;
  endtask


  // Start the bench's processes and run one test
  task run();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    clk_period = pins.clk_period;
    if (!$value$plusargs("link_period_ns=%f", link_period)) link_period = clk_period;
    link_scale = link_period / 10.0;
    for (int k = 0; k < 4; k++) link_half[k] = link_half_at_10[k] * link_scale;
    if (!$value$plusargs("phase=%d", phase_step)) phase_step = 0;
    void'($urandom(seed));
    for (int k = 0; k < 4; k++) begin
      for (int a = 0; a < MAP_WORDS; a++) map_image[k][a] = 16'h0;
      for (int a = 0; a < 256; a++) cal_image[k][a] = 48'h0;
      pins.link_frame[k] = 1'b0;
      pins.link_data[k] = 8'h00;
    end
    $display("[%s] %s chip testbench for release %s, clk %0.2f ns, links %0.2f ns, phase step %0d", test_name,
             part_name(GRID_BITS), RELEASE, clk_period, link_period, phase_step);
    fork
      link_tx(0);
      link_tx(1);
      link_tx(2);
      link_tx(3);
    join_none
    while (!pins.powered) #(1.0);
    case (test_name)
      "workload": test_workload();
      "coinc": test_coinc();
      "bist": begin
        test_bist();
        test_bist_start(1'b0);
      end
      "bist_run": test_bist_run();
      "bist_start": test_bist_start();
      "link_reset": test_link_reset();
      "spi": test_spi();
      "link": begin
        test_link();
        test_link_reset(1'b0);
        test_mode_links();
      end
      "sync": begin
        test_sync();
        test_sync_close();
      end
      "sync_close": test_sync_close();
      "reset": test_reset();
      "offsets": test_offsets();
      "lanes": test_lanes();
      "load": test_load();
      "holdoff": test_holdoff();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("output timing checked at %0d changes of out_frame and out_data", pins.out_changes));
    errors += pins.rx_errors;
    if (errors == 0) begin
      $display("[%s] done at %0.1f us", test_name, $realtime / 1000.0);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    end
  endtask

  function new(virtual melanite_pins pins_in);
    pins = pins_in;
  endfunction

endclass
