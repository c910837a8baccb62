// Lane testbench body

  import lane_model_pkg::*;

  // Sizes that follow from the part's grid
  localparam int ADDR_BITS = 2 * GRID_BITS;
  localparam int SIDE = 1 << GRID_BITS;
  localparam int MAP_ENTRIES = 1 << ADDR_BITS;
  localparam int MAP_SRAM_WORDS = 1024;
  localparam int ENTRIES_PER_WORD = MAP_ENTRIES / MAP_SRAM_WORDS;
  localparam string CASE_DIR = (GRID_BITS == 6) ? "tests/cases_hr/" : "tests/cases/";

  localparam int unsigned NEVER = 32'hFFFF_FFFF;
  localparam int WORDS = MAP_ENTRIES + 256;
  localparam int VERSIONS = 8;
  localparam int MAX_EVENTS = 16384;
  localparam int RING = 8192;
  localparam int CREDITS = 4;
  localparam int BUFFER_DEPTH = 512;
  localparam int LATENCY_LIMIT = 17;
  localparam int MEM_LATENCY_LIMIT = 8;
  localparam int BUSY_RISE = 2;

  typedef enum int {
    CREDIT_PROMPT,
    CREDIT_HOLD,
    CREDIT_BURST,
    CREDIT_RANDOM,
    CREDIT_MANUAL
  } credit_mode_t;

  typedef struct {
    logic [79:0] ev;
    logic [15:0] stamp;
    logic        epoch;
    int unsigned cycle;
    logic [1:0]  module_number;
    logic [9:0]  e_low;
    logic [9:0]  e_high;
    bit          has_fixed;
    logic [41:0] fixed;
  } expect_t;

  // Clock and cycle count
  real period_ns;
  logic clk;
  int unsigned cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Lane ports
  logic        rst_n;
  logic        ev_valid;
  logic [79:0] ev_data;
  logic [15:0] ev_stamp;
  logic        ev_epoch;
  logic        sg_valid;
  logic [58:0] sg_data;
  logic        sg_credit;
  logic        cfg_enable;
  logic [1:0]  cfg_module;
  logic [9:0]  cfg_e_low;
  logic [9:0]  cfg_e_high;
  logic        mem_req;
  logic        mem_write;
  logic        mem_sel;
  logic [ADDR_BITS-1:0] mem_addr;
  logic [47:0] mem_wdata;
  logic        mem_ack;
  logic [47:0] mem_rdata;
  logic        bist_active;
  logic        bist_en;
  logic [9:0]  bist_addr;
  logic        bist_wen;
  logic        bist_ren;
  logic        bist_data;
  logic        bist_expect;
  logic        bist_clear;
  logic [2:0]  bist_fail;
  logic        st_event;
  logic        st_map_reject;
  logic        st_energy_reject;
  logic        st_buffer_drop;
  logic        st_busy;
  logic        test_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  `LANE_MODULE dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ev_valid         (ev_valid),
    .ev_data          (ev_data),
    .ev_stamp         (ev_stamp),
    .ev_epoch         (ev_epoch),
    .sg_valid         (sg_valid),
    .sg_data          (sg_data),
    .sg_credit        (sg_credit),
    .cfg_enable       (cfg_enable),
    .cfg_module       (cfg_module),
    .cfg_e_low        (cfg_e_low),
    .cfg_e_high       (cfg_e_high),
    .mem_req          (mem_req),
    .mem_write        (mem_write),
    .mem_sel          (mem_sel),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_ack          (mem_ack),
    .mem_rdata        (mem_rdata),
    .bist_active      (bist_active),
    .bist_en          (bist_en),
    .bist_addr        (bist_addr),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_data        (bist_data),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail),
    .st_event         (st_event),
    .st_map_reject    (st_map_reject),
    .st_energy_reject (st_energy_reject),
    .st_buffer_drop   (st_buffer_drop),
    .st_busy          (st_busy),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run state
  string test_name;
  int errors = 0;
  int unsigned watchdog_cycles = 100000 + 16 * MAP_ENTRIES;
  bit monitor_on = 0;

  // Expected singles and counts
  expect_t expect_q[$];
  int expected_events = 0;
  int expected_map_rejects = 0;
  int expected_energy_rejects = 0;
  int seen_events = 0;
  int seen_map_rejects = 0;
  int seen_energy_rejects = 0;
  int seen_drops = 0;
  int singles_seen = 0;
  int latency_min = 1000000;
  int latency_max = 0;
  int skips_allowed = 0;
  int unsigned event_ring[RING];

  // Case singles read from a file
  bit use_case_singles = 0;
  int case_single_count = 0;
  int case_single_next = 0;

  // Credits
  credit_mode_t credit_mode = CREDIT_PROMPT;
  int pushes = 0;
  int credits_returned = 0;
  int hold_timer = 0;
  int burst_left = 0;
  int manual_credits = 0;
  int burst_hold_max = 50;

  // Memory access
  bit mem_pending = 0;
  bit mem_pending_write = 0;
  bit mem_pending_sel = 0;
  int mem_pending_word = 0;
  int unsigned mem_req_cycle = 0;
  int unsigned mem_ack_cycle = NEVER;
  logic [47:0] mem_expect;
  bit mem_strict = 0;
  int mem_latency_max = 0;
  int mem_accesses = 0;

  // Word that mem_rdata must hold until the next read's acknowledge
  logic [47:0] rdata_held = '0;
  int rdata_hold_cycles = 0;

  // Memory contents, newest version first
  logic [47:0] version_value [WORDS][VERSIONS];
  int unsigned version_ack [WORDS][VERSIONS];
  int version_count [WORDS];

  // Contents to load
  logic [15:0] load_map [MAP_ENTRIES];
  logic [47:0] load_cal [256];

  // BIST observation
  bit bist_watch = 1;

  // BIST mode edges seen by a memory access
  bit mem_bist_edge = 0;
  int unsigned bist_rise_cycle = NEVER;
  int unsigned bist_fall_cycle = NEVER;

  // Busy flag bookkeeping
  logic busy_last = 1'b0;
  int unsigned busy_hold_until = 0;
  int unsigned reset_release_cycle = 0;
  bit reset_credit = 0;

  // One-cycle inputs and the cycle that set them
  int unsigned ev_set_cycle = NEVER;
  int unsigned mem_set_cycle = NEVER;
  int unsigned clear_set_cycle = NEVER;

  // Case files
  logic [15:0]  file_map [0:MAP_ENTRIES];
  logic [47:0]  file_cal [0:256];
  logic [111:0] file_events [0:MAX_EVENTS];
  logic [41:0]  file_singles [0:MAX_EVENTS];
  logic [47:0]  file_config [0:255];
  logic [47:0]  file_counts [0:255];

  // Report an error
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors == 40) $display("ERROR %s: later errors are counted only", test_name);
  endfunction

  // Bench memory words: map entries, then calibration words
  function automatic int word_index(input bit sel, input logic [ADDR_BITS-1:0] addr);
    return sel ? MAP_ENTRIES + int'(addr[7:0]) : int'(addr);
  endfunction

  function automatic logic [47:0] current_word(input int w);
    if (version_count[w] == 0) return 48'hx;
    return version_value[w][0];
  endfunction

  function automatic void record_write(input int w, input logic [47:0] value);
    for (int i = VERSIONS - 1; i > 0; i--) begin
      version_value[w][i] = version_value[w][i-1];
      version_ack[w][i] = version_ack[w][i-1];
    end
    version_value[w][0] = value;
    version_ack[w][0] = NEVER;
    if (version_count[w] < VERSIONS) version_count[w]++;
  endfunction

  function automatic int count_events(input int unsigned first, input int unsigned last);
    int n;
    n = 0;
    for (int unsigned c = first; c <= last; c++) begin
      if (event_ring[c % RING] == c) n++;
    end
    return n;
  endfunction

  // Compare a single with every word version that its event could have read
  function automatic bit single_matches(input expect_t x, input logic [41:0] seen,
                                        output logic [41:0] want);
    int map_w;
    int cal_w;
    logic [47:0] map_word;
    logic [47:0] cal_word;
    outcome_t o;
    bit first;
    first = 1;
    want = 42'hx;
    if (x.has_fixed) begin
      want = x.fixed;
      return seen === x.fixed;
    end
    map_w = int'(map_address(x.ev, GRID_BITS));
    for (int i = 0; i < version_count[map_w]; i++) begin
      map_word = version_value[map_w][i];
      if (map_word[15] === 1'b1) begin
        cal_w = MAP_ENTRIES + int'(map_word[7:0]);
        for (int j = 0; j < version_count[cal_w]; j++) begin
          cal_word = version_value[cal_w][j];
          o = outcome(x.ev, map_word[15:0], cal_word, x.module_number, x.e_low, x.e_high, GRID_BITS);
          if (o.in_window) begin
            if (first) want = o.single;
            first = 0;
            if (o.single === seen) return 1;
          end
          if (version_ack[cal_w][j] <= x.cycle) break;
        end
      end
      if (version_ack[map_w][i] <= x.cycle) break;
    end
    return 0;
  endfunction

  // Check one push on sg_valid
  function automatic void check_push();
    expect_t x;
    logic [41:0] want;
    int latency;
    if (CREDITS + credits_returned - pushes <= 0) begin
      fail($sformatf("push without a credit (%0d pushes, %0d credits returned)", pushes, credits_returned));
    end
    pushes++;
    if (expect_q.size() == 0) begin
      fail($sformatf("unexpected single %h", sg_data));
      return;
    end
    x = expect_q.pop_front();

    // Skip singles that the lane counted as dropped, where the bench allows it
    if (skips_allowed > 0 && (sg_data[57:42] !== x.stamp || !single_matches(x, sg_data[41:0], want))) begin
      for (int j = 0; j < skips_allowed && j < expect_q.size(); j++) begin
        if (sg_data[57:42] === expect_q[j].stamp && single_matches(expect_q[j], sg_data[41:0], want)) begin
          skips_allowed -= j + 1;
          for (int i = 0; i < j; i++) void'(expect_q.pop_front());
          x = expect_q.pop_front();
          break;
        end
      end
    end
    if (!single_matches(x, sg_data[41:0], want)) begin
      fail($sformatf("single %0d of event %h (presented in cycle %0d): expected %h, seen %h",
                     singles_seen, x.ev, x.cycle, want, sg_data[41:0]));
    end
    if (sg_data[57:42] !== x.stamp) begin
      fail($sformatf("single %0d: arrival stamp %h, expected %h", singles_seen, sg_data[57:42], x.stamp));
    end
    if (sg_data[58] !== x.epoch) begin
      fail($sformatf("single %0d: epoch tag %b, expected %b", singles_seen, sg_data[58], x.epoch));
    end
    latency = int'(cycle - x.cycle);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    singles_seen++;
  endfunction

  // Check one acknowledge on mem_ack
  function automatic void check_ack();
    int latency;
    int limit;
    if (!mem_pending) begin
      fail("mem_ack with no memory access outstanding");
      return;
    end
    latency = int'(cycle - mem_req_cycle);
    limit = MEM_LATENCY_LIMIT;
    if (!mem_strict) limit += count_events((mem_req_cycle > 17) ? mem_req_cycle - 17 : 0, cycle);

    // An access that meets BIST mode waits until bist_active has fallen
    if (mem_bist_edge && mem_req_cycle >= bist_rise_cycle) begin
      if (bist_fall_cycle == NEVER || cycle <= bist_fall_cycle) begin
        fail($sformatf("memory access issued in cycle %0d acknowledged while bist_active is high", mem_req_cycle));
      end else if (bist_fall_cycle > mem_req_cycle) begin
        limit += int'(bist_fall_cycle - mem_req_cycle);
      end
    end
    if (latency > limit) begin
      fail($sformatf("memory access took %0d cycles, limit %0d", latency, limit));
    end
    if (latency > mem_latency_max) mem_latency_max = latency;
    if (mem_pending_write) begin
      version_ack[mem_pending_word][0] = cycle;
    end else if (mem_pending_sel) begin
      if (mem_rdata !== mem_expect) begin
        fail($sformatf("calibration read of word %0d: %h, expected %h", mem_pending_word - MAP_ENTRIES,
                       mem_rdata, mem_expect));
      end
      rdata_held = mem_expect;
    end else begin
      if (mem_rdata[15:0] !== mem_expect[15:0]) begin
        fail($sformatf("map read of entry %0d: %h, expected %h", mem_pending_word, mem_rdata[15:0],
                       mem_expect[15:0]));
      end
      if (mem_rdata[47:16] !== 32'd0) begin
        fail($sformatf("map read of entry %0d: mem_rdata[47:16] %h, expected 0", mem_pending_word,
                       mem_rdata[47:16]));
      end
      rdata_held = {32'd0, mem_expect[15:0]};
    end
    mem_pending = 0;
    mem_ack_cycle = cycle;
    mem_accesses++;
  endfunction

  // Check that mem_rdata keeps the last word read, in every cycle but a read's acknowledge
  function automatic void check_read_hold();
    if (mem_ack === 1'b1 && mem_pending && !mem_pending_write) return;
    rdata_hold_cycles++;
    if (mem_rdata !== rdata_held) begin
      fail($sformatf("mem_rdata changed to %h between reads, the last word read is %h", mem_rdata,
                     rdata_held));

      // Follow the port so that each later change is reported once
      rdata_held = mem_rdata;
    end
  endfunction

  // Check st_busy against what the lane holds, before this cycle's pulses are counted
  function automatic void check_busy();
    int held;
    bit started;
    bit mem_started;
    bit needed;
    held = seen_events - seen_map_rejects - seen_energy_rejects - seen_drops - pushes;
    started = cycle >= reset_release_cycle + BUSY_RISE &&
              event_ring[(cycle - BUSY_RISE) % RING] == cycle - BUSY_RISE;
    mem_started = mem_pending && cycle == mem_req_cycle + BUSY_RISE;
    if (held < 0) fail($sformatf("%0d more outcomes than accepted events", -held));
    if (started && st_event !== 1'b1) fail($sformatf("no st_event %0d cycles after an accepted event", BUSY_RISE));
    needed = started || held > 0 || cycle <= busy_hold_until ||
             (mem_pending && cycle >= mem_req_cycle + BUSY_RISE);
    if (needed && st_busy !== 1'b1) begin
      fail($sformatf("st_busy low with %0d events held, memory access %s", held,
                     mem_pending ? "outstanding" : "idle"));
    end
    if (!needed && st_busy === 1'b1) fail("st_busy high with the lane empty");
    if (st_busy === 1'b1 && busy_last === 1'b0 && !started && !mem_started) begin
      fail($sformatf("st_busy rose with no event or memory access presented %0d cycles before", BUSY_RISE));
    end
  endfunction

  // Choose the credit return of this cycle
  function automatic bit decide_credit();
    int owed;
    bit give;
    owed = pushes - credits_returned;
    give = 0;
    if (owed > 0) begin
      case (credit_mode)
        CREDIT_PROMPT: give = 1;
        CREDIT_MANUAL: begin
          if (manual_credits > 0) begin
            manual_credits--;
            give = 1;
          end
        end
        CREDIT_BURST: begin
          if (burst_left > 0) begin
            burst_left--;
            give = 1;
          end else if (hold_timer > 0) begin
            hold_timer--;
          end else begin
            burst_left = owed - 1;
            hold_timer = $urandom_range(0, burst_hold_max);
            give = 1;
          end
        end
        CREDIT_RANDOM: begin
          if (hold_timer > 0) begin
            hold_timer--;
          end else if ($urandom_range(0, 99) < 12) begin
            hold_timer = $urandom_range(1, 24);
          end else begin
            give = ($urandom_range(0, 3) != 0);
          end
        end
        default: give = 0;
      endcase
    end
    return give;
  endfunction

  function automatic void count_pulse(input logic value, input string name, inout int count);
    if (value === 1'b1) count++;
    else if (value !== 1'b0) fail($sformatf("%s is unknown", name));
  endfunction

  // Monitor and merge side, once a cycle
  always @(negedge clk) begin
    if (ev_set_cycle != cycle) begin
      ev_valid = 1'b0;
      ev_data = {$urandom, $urandom, 16'($urandom)};
      ev_stamp = 16'($urandom);
      ev_epoch = 1'($urandom);
    end
    if (mem_set_cycle != cycle) mem_req = 1'b0;
    if (clear_set_cycle != cycle) bist_clear = 1'b0;

    if (monitor_on && rst_n !== 1'b1) begin
      if (sg_valid !== 1'b0) fail("sg_valid not low in reset");
      if (mem_ack !== 1'b0) fail("mem_ack not low in reset");
      if ({st_event, st_map_reject, st_energy_reject, st_buffer_drop} !== 4'b0000) begin
        fail("status pulse in reset");
      end
      if (st_busy !== 1'b0) fail("st_busy not low in reset");
      if (bist_fail !== 3'b000) fail("bist_fail not clear in reset");
      if (mem_rdata !== 48'd0) fail("mem_rdata not 0 in reset");
      rdata_held = '0;
      sg_credit = reset_credit ? 1'b1 : 1'($urandom);
    end else if (monitor_on) begin
      check_busy();
      check_read_hold();

      // The flag falls the cycle after a reject or an acknowledge, two after a push
      if (sg_valid === 1'b1 && cycle + 1 > busy_hold_until) busy_hold_until = cycle + 1;
      if (sg_valid === 1'b1) check_push();
      else if (sg_valid !== 1'b0) fail("sg_valid is unknown");
      if (mem_ack === 1'b1) check_ack();
      else if (mem_ack !== 1'b0) fail("mem_ack is unknown");
      count_pulse(st_event, "st_event", seen_events);
      count_pulse(st_map_reject, "st_map_reject", seen_map_rejects);
      count_pulse(st_energy_reject, "st_energy_reject", seen_energy_rejects);
      count_pulse(st_buffer_drop, "st_buffer_drop", seen_drops);
      if (st_busy !== 1'b0 && st_busy !== 1'b1) fail("st_busy is unknown");
      if (bist_watch && bist_fail !== 3'b000) begin
        fail($sformatf("bist_fail %b outside BIST", bist_fail));
        bist_watch = 0;
      end
      sg_credit = decide_credit();
      if (sg_credit) credits_returned++;
    end else begin
      sg_credit = 1'b0;
    end
    busy_last = (rst_n === 1'b1) ? st_busy : 1'b0;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Drive tasks, all called at a falling edge
  task automatic step(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  function automatic void present(input logic [79:0] ev);
    expect_t x;
    logic [47:0] map_word;
    logic [47:0] cal_word;
    outcome_t o;
    ev_valid = 1'b1;
    ev_data = ev;
    ev_stamp = 16'($urandom);
    ev_epoch = 1'($urandom);
    ev_set_cycle = cycle;
    if (rst_n !== 1'b1 || cfg_enable !== 1'b1) return;
    event_ring[cycle % RING] = cycle;
    expected_events++;
    map_word = current_word(int'(map_address(ev, GRID_BITS)));
    cal_word = current_word(MAP_ENTRIES + int'(map_word[7:0]));
    o = outcome(ev, map_word[15:0], cal_word, cfg_module, cfg_e_low, cfg_e_high, GRID_BITS);
    if (!map_word[15]) begin
      expected_map_rejects++;
      return;
    end
    if (!o.in_window) begin
      expected_energy_rejects++;
      return;
    end
    x.ev = ev;
    x.stamp = ev_stamp;
    x.epoch = ev_epoch;
    x.cycle = cycle;
    x.module_number = cfg_module;
    x.e_low = cfg_e_low;
    x.e_high = cfg_e_high;
    x.has_fixed = 0;
    x.fixed = '0;
    if (use_case_singles) begin
      if (case_single_next >= case_single_count) begin
        fail($sformatf("event %0d passes in the bench model, but the case file has only %0d singles",
                       expected_events - 1, case_single_count));
      end else begin
        x.has_fixed = 1;
        x.fixed = file_singles[1 + case_single_next];
        x.fixed[1:0] = cfg_module;
        if (x.fixed !== o.single) begin
          fail($sformatf("case single %0d is %h, the bench model gives %h", case_single_next, x.fixed,
                         o.single));
        end
      end
      case_single_next++;
    end
    expect_q.push_back(x);
  endfunction

  // Whether an event would give a single with the present contents
  function automatic bit would_pass(input logic [79:0] ev);
    logic [47:0] map_word;
    outcome_t o;
    map_word = current_word(int'(map_address(ev, GRID_BITS)));
    if (map_word[15] !== 1'b1) return 0;
    o = outcome(ev, map_word[15:0], current_word(MAP_ENTRIES + int'(map_word[7:0])), cfg_module, cfg_e_low,
                cfg_e_high, GRID_BITS);
    return o.in_window;
  endfunction

  function automatic logic [79:0] random_event();
    int kind;
    int unsigned a;
    int unsigned b;
    int unsigned c;
    int unsigned d;
    int unsigned e;
    kind = $urandom_range(0, 99);
    a = $urandom_range(0, 2047);
    b = $urandom_range(0, 2047);
    c = $urandom_range(0, 2047);
    d = $urandom_range(0, 2047);
    e = $urandom_range(0, 4095);
    if (kind < 3) begin
      a = 0;
      b = 0;
      c = 0;
      d = 0;
      e = 0;
    end else if (kind < 6) begin
      a = 0;
      b = 0;
      c = 0;
      d = 0;
    end else if (kind < 10) begin
      e = 0;
    end else if (kind < 13) begin
      a = 4095;
      b = 4095;
      c = 4095;
      d = 4095;
      e = 4095;
    end else if (kind < 18) begin
      a = (kind == 14) ? $urandom_range(1, 4095) : 0;
      b = (kind == 15) ? $urandom_range(1, 4095) : 0;
      c = (kind == 16) ? $urandom_range(1, 4095) : 0;
      d = (kind == 17) ? $urandom_range(1, 4095) : 0;
    end else if (kind < 22) begin
      a = 0;
      d = 0;
    end else if (kind < 26) begin
      a = 0;
      b = 0;
    end else if (kind < 40) begin
      a = $urandom_range(0, 4095);
      b = $urandom_range(0, 4095);
      c = $urandom_range(0, 4095);
      d = $urandom_range(0, 4095);
    end
    return make_event(a, b, c, d, e, $urandom);
  endfunction

  function automatic logic [79:0] passing_event();
    logic [79:0] ev;
    for (int i = 0; i < 2000; i++) begin
      ev = random_event();
      if (would_pass(ev)) return ev;
    end
    fail("no passing event found for these contents");
    return ev;
  endfunction

  // Random contents for map and calibration
  function automatic void make_contents(input int valid_percent, input int gain_low, input int gain_high);
    for (int a = 0; a < MAP_ENTRIES; a++) begin
      load_map[a] = {1'($urandom_range(0, 99) < valid_percent), 7'($urandom), 8'($urandom)};
    end
    for (int i = 0; i < 256; i++) begin
      load_cal[i] = {16'($urandom_range(gain_low, gain_high)), 14'($urandom), 18'($urandom)};
    end
  endfunction

  // Memory access through mem_*
  function automatic void mem_issue(input bit write, input bit sel, input logic [ADDR_BITS-1:0] addr,
                                    input logic [47:0] wdata);
    int w;
    w = word_index(sel, addr);
    mem_req = 1'b1;
    mem_write = write;
    mem_sel = sel;
    mem_addr = addr;
    mem_wdata = wdata;
    mem_set_cycle = cycle;
    if (rst_n !== 1'b1) return;
    if (mem_pending) fail("bench issued a memory access while one is outstanding");
    mem_pending = 1;
    mem_pending_write = write;
    mem_pending_sel = sel;
    mem_pending_word = w;
    mem_req_cycle = cycle;
    if (write) record_write(w, sel ? wdata : {32'd0, wdata[15:0]});
    else mem_expect = current_word(w);
  endfunction

  task automatic mem_wait();
    int waited;
    waited = 0;
    while (mem_pending) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("memory access issued in cycle %0d never acknowledged", mem_req_cycle));
        mem_pending = 0;
      end
    end
    if (mem_ack_cycle == cycle) @(negedge clk);
    mem_write = 1'($urandom);
    mem_sel = 1'($urandom);
    mem_addr = ADDR_BITS'($urandom);
    mem_wdata = {$urandom, $urandom};
  endtask

  task automatic mem_access(input bit write, input bit sel, input logic [ADDR_BITS-1:0] addr,
                            input logic [47:0] wdata);
    mem_issue(write, sel, addr, wdata);
    mem_wait();
  endtask

  task automatic write_map(input int unsigned addr, input logic [15:0] value);
    mem_access(1, 0, ADDR_BITS'(addr), {$urandom, value});
  endtask

  task automatic write_cal(input logic [7:0] addr, input logic [47:0] value);
    mem_access(1, 1, ADDR_BITS'(addr), value);
  endtask

  // Write one value into every entry of a map SRAM word
  task automatic write_map_word(input int word, input logic [15:0] value);
    for (int k = 0; k < ENTRIES_PER_WORD; k++) write_map(word * ENTRIES_PER_WORD + k, value);
  endtask

  // Load both memories and read a sample back
  task automatic load_memories();
    int a;
    $display("[%s] cycle %0d: loading %0d map entries and 256 calibration words", test_name, cycle, MAP_ENTRIES);
    for (a = 0; a < MAP_ENTRIES; a++) write_map(a, load_map[a]);
    for (a = 0; a < 256; a++) write_cal(8'(a), load_cal[a]);
    for (int i = 0; i < 48; i++) begin
      a = (i == 0) ? 0 : (i == 1) ? MAP_ENTRIES - 1 : $urandom_range(0, MAP_ENTRIES - 1);
      mem_access(0, 0, ADDR_BITS'(a), {$urandom, $urandom});
      a = (i == 0) ? 0 : (i == 1) ? 255 : $urandom_range(0, 255);
      mem_access(0, 1, ADDR_BITS'(a), {$urandom, $urandom});
    end
    $display("[%s] cycle %0d: memories loaded and sampled", test_name, cycle);
  endtask

  // Settings change only while the lane is disabled
  task automatic configure(input logic [1:0] module_number, input int e_low, input int e_high);
    cfg_enable = 1'b0;
    step(3);
    cfg_module = module_number;
    cfg_e_low = 10'(e_low);
    cfg_e_high = 10'(e_high);
    step(2);
    cfg_enable = 1'b1;
    step(2);
  endtask

  task automatic check_counts(input string phase);
    if (seen_events != expected_events) begin
      fail($sformatf("%s: %0d st_event pulses, expected %0d", phase, seen_events, expected_events));
    end
    if (seen_map_rejects != expected_map_rejects) begin
      fail($sformatf("%s: %0d st_map_reject pulses, expected %0d", phase, seen_map_rejects,
                     expected_map_rejects));
    end
    if (seen_energy_rejects != expected_energy_rejects) begin
      fail($sformatf("%s: %0d st_energy_reject pulses, expected %0d", phase, seen_energy_rejects,
                     expected_energy_rejects));
    end
  endtask

  // Wait until every expected single has left, then check the lane is quiet
  task automatic drain(input string phase, input int limit = 3000, input bit verbose = 1);
    int waited;
    waited = 0;
    while (waited < limit && (expect_q.size() != 0 || mem_pending ||
                              (credit_mode != CREDIT_HOLD && pushes != credits_returned))) begin
      step();
      waited++;
    end
    if (expect_q.size() != 0) begin
      fail($sformatf("%s: %0d singles never left the lane (first from the event of cycle %0d)", phase,
                     expect_q.size(), expect_q[0].cycle));
      expect_q.delete();
    end
    if (mem_pending) fail($sformatf("%s: memory access still outstanding", phase));
    step(30);
    check_counts(phase);
    if (credit_mode != CREDIT_HOLD && pushes != credits_returned) begin
      fail($sformatf("%s: %0d pushes but %0d credits returned", phase, pushes, credits_returned));
    end
    if (st_busy !== 1'b0) fail($sformatf("%s: st_busy high on an idle lane", phase));
    if (verbose) begin
      $display("[%s] cycle %0d: %s done, %0d singles, %0d events, %0d map and %0d energy rejects, %0d drops",
               test_name, cycle, phase, singles_seen, seen_events, seen_map_rejects, seen_energy_rejects,
               seen_drops);
    end
  endtask

  // Present events in bursts at one a cycle, with gaps between bursts
  task automatic bursts(input int count, input int length_max, input int gap_max, input int pass_percent);
    for (int n = 0; n < count; n++) begin
      int length;
      length = $urandom_range(1, length_max);
      for (int i = 0; i < length; i++) begin
        present(($urandom_range(0, 99) < pass_percent) ? passing_event() : random_event());
        step();
      end
      step($urandom_range(0, gap_max));
    end
  endtask

  // The lane must push exactly its four credits and no more
  task automatic check_credit_count(input string phase);
    int start;
    if (pushes != credits_returned) fail($sformatf("%s: credits still owed before the count check", phase));
    credit_mode = CREDIT_HOLD;
    start = pushes;
    for (int i = 0; i < 6; i++) begin
      present(passing_event());
      step();
    end
    step(40);
    if (pushes - start != CREDITS) begin
      fail($sformatf("%s: lane pushed %0d singles on %0d credits", phase, pushes - start, CREDITS));
    end
    if (st_busy !== 1'b1) fail($sformatf("%s: st_busy low while the lane holds singles", phase));
    credit_mode = CREDIT_MANUAL;
    manual_credits = 1;
    step(25);
    if (pushes - start != CREDITS + 1) begin
      fail($sformatf("%s: one returned credit gave %0d pushes", phase, pushes - start - CREDITS));
    end
    credit_mode = CREDIT_PROMPT;
    drain({phase, " credit count"});
  endtask

  // Read a case's files
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic run_case(input string name, input int lane_number, input int module_number);
    string dir;
    string k;
    bit ok;
    int e_low;
    int e_high;
    bit enable;
    int event_count;
    int unsigned start;
    dir = {CASE_DIR, name, "/"};
    k = $sformatf("%0d", lane_number);
    ok = 1;
    ok &= file_exists({dir, "config.hex"});
    ok &= file_exists({dir, "map_", k, ".hex"});
    ok &= file_exists({dir, "cal_", k, ".hex"});
    ok &= file_exists({dir, "events_", k, ".hex"});
    ok &= file_exists({dir, "singles_", k, ".hex"});
    ok &= file_exists({dir, "counts.hex"});
    if (!ok) return;
    for (int i = 0; i <= MAX_EVENTS; i++) begin
      file_events[i] = 'x;
      file_singles[i] = 'x;
    end
    for (int i = 0; i < 256; i++) begin
      file_config[i] = 'x;
      file_counts[i] = 'x;
    end
    $readmemh({dir, "config.hex"}, file_config);
    $readmemh({dir, "map_", k, ".hex"}, file_map);
    $readmemh({dir, "cal_", k, ".hex"}, file_cal);
    $readmemh({dir, "events_", k, ".hex"}, file_events);
    $readmemh({dir, "singles_", k, ".hex"}, file_singles);
    $readmemh({dir, "counts.hex"}, file_counts);
    if (file_map[0] !== 16'(MAP_ENTRIES)) begin
      fail($sformatf("%s map_%s.hex holds %0d entries, the part %0d", name, k, file_map[0], MAP_ENTRIES));
    end
    if (file_cal[0] !== 48'd256) fail($sformatf("%s cal_%s.hex holds %0d words", name, k, file_cal[0]));
    event_count = int'(file_events[0]);
    case_single_count = int'(file_singles[0]);
    if (event_count > MAX_EVENTS || case_single_count > MAX_EVENTS) begin
      fail($sformatf("%s holds more than %0d events", name, MAX_EVENTS));
      return;
    end
    $display("[%s] case %s lane %s: %0d events, %0d singles expected", test_name, name, k, event_count,
             case_single_count);

    // Take the energy window and lane enable from the register writes
    e_low = 350;
    e_high = 650;
    enable = 0;
    for (int i = 1; i <= int'(file_config[0]) && i < 256; i++) begin
      if (file_config[i][47:32] == 16'h0003) begin
        e_low = int'(file_config[i][9:0]);
        e_high = int'(file_config[i][25:16]);
      end
      if (file_config[i][47:32] == 16'h0001) enable = file_config[i][lane_number];
    end
    $display("[%s] energy window %0d to %0d, lane enable %0d", test_name, e_low, e_high, enable);

    for (int a = 0; a < MAP_ENTRIES; a++) load_map[a] = file_map[1 + a];
    for (int i = 0; i < 256; i++) load_cal[i] = file_cal[1 + i];
    cfg_enable = 1'b0;
    load_memories();
    configure(2'(module_number), e_low, e_high);
    cfg_enable = enable;

    // Present each event at a tenth of its start cycle, as the case allows
    use_case_singles = 1;
    case_single_next = 0;
    credit_mode = CREDIT_PROMPT;
    start = cycle + 4;
    for (int i = 1; i <= event_count; i++) begin
      while (cycle < start + file_events[i][111:80] / 10) step();
      present(file_events[i][79:0]);
      step();
      if (i % 1000 == 0) $display("[%s] cycle %0d: %0d events presented", test_name, cycle, i);
    end
    drain({"case ", name});
    use_case_singles = 0;
    if (case_single_next != case_single_count) begin
      fail($sformatf("bench model passes %0d events, the case file has %0d singles", case_single_next,
                     case_single_count));
    end

    // Compare with the counters the case expects
    for (int i = 1; i <= int'(file_counts[0]) && i < 256; i++) begin
      int address;
      int want;
      int seen;
      string counter;
      address = int'(file_counts[i][47:32]);
      want = int'(file_counts[i][31:0]);
      if (address >= 16'h0040 + 8 * lane_number && address <= 16'h0044 + 8 * lane_number) begin
        case (address - 16'h0040 - 8 * lane_number)
          0: begin counter = "events accepted"; seen = seen_events; end
          1: begin counter = "map rejects"; seen = seen_map_rejects; end
          2: begin counter = "energy rejects"; seen = seen_energy_rejects; end
          3: begin counter = "buffer drops"; seen = seen_drops; end
          default: begin counter = "singles taken"; seen = singles_seen; end
        endcase
        if (seen != want) fail($sformatf("case %s: %s %0d, expected %0d", name, counter, seen, want));
        else $display("[%s] case %s: %s %0d as expected", test_name, name, counter, seen);
      end
    end
  endtask

  // Latency with an empty buffer and credits available
  task automatic run_latency();
    make_contents(100, 3000, 8000);
    load_memories();
    configure(2'd2, 0, 1023);
    latency_min = 1000000;
    latency_max = 0;
    for (int i = 0; i < 64; i++) begin
      int waited;
      present(passing_event());
      step(6);
      if (st_busy !== 1'b1) fail("st_busy low with an event in the pipeline");
      waited = 6;
      while (expect_q.size() != 0 && waited < 60) begin
        step();
        waited++;
      end
      step($urandom_range(2, 6));
    end
    drain("isolated events");
    $display("[%s] event to single %0d to %0d cycles", test_name, latency_min, latency_max);
    $display("FIGURE event_latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("event to single took %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
    end
  endtask

  // Case from the reference model
  task automatic run_random();
    int lane_number;
    int module_number;
    if (!$value$plusargs("lane=%d", lane_number)) lane_number = 0;
    if (!$value$plusargs("module=%d", module_number)) module_number = lane_number;
    run_case("lane_random", lane_number, module_number);
  endtask

  // Credits returned late and in bursts
  task automatic run_credits();
    make_contents(90, 3000, 8000);
    load_memories();
    configure(2'd1, 350, 650);
    $display("[%s] credits held up to 30 cycles, then returned back to back", test_name);
    credit_mode = CREDIT_BURST;
    burst_hold_max = 30;
    bursts(60, 24, 60, 70);
    drain("bursty credits", 20000);
    $display("[%s] credits returned in the cycle of each push", test_name);
    credit_mode = CREDIT_PROMPT;
    bursts(10, 40, 3, 90);
    drain("prompt credits");
    $display("[%s] credits held up to 120 cycles", test_name);
    credit_mode = CREDIT_BURST;
    burst_hold_max = 120;
    bursts(30, 12, 100, 80);
    drain("long holds", 20000);
    check_credit_count("credits");
  endtask

  // Buffer, bypass and output register in turn
  task automatic run_bypass();
    make_contents(90, 3000, 8000);
    load_memories();
    configure(2'd3, 350, 650);
    credit_mode = CREDIT_RANDOM;
    $display("[%s] back-to-back events, credits withheld at random", test_name);
    bursts(80, 16, 14, 75);
    drain("random credits");

    // Space events near the pipeline's push so bypass and buffer reads meet
    $display("[%s] spaced events", test_name);
    for (int n = 0; n < 300; n++) begin
      present(passing_event());
      step($urandom_range(1, 4));
    end
    drain("spaced events");

    // Sweep a new single against the credit that empties the output register
    $display("[%s] a single every offset from the credit that frees the output register", test_name);
    for (int queued = 1; queued <= 3; queued++) begin
      for (int offset = -20; offset <= 8; offset++) begin
        credit_mode = CREDIT_HOLD;
        for (int i = 0; i < CREDITS + queued; i++) begin
          present(passing_event());
          step();
        end
        step(25);
        credit_mode = CREDIT_MANUAL;
        for (int i = -20; i <= 12; i++) begin
          if (i == 0) manual_credits = 1;
          if (i == offset) present(passing_event());
          step();
        end
        credit_mode = CREDIT_PROMPT;
        drain($sformatf("%0d queued, single at %0d", queued, offset), 3000, 0);
      end
      $display("[%s] cycle %0d: %0d queued swept, %0d singles", test_name, cycle, queued, singles_seen);
    end
    check_credit_count("bypass");
  endtask

  // Fill the buffer with every credit withheld
  task automatic run_buffer_full();
    int drops;
    int kept;
    int held;
    int first_held;
    make_contents(100, 3000, 8000);
    load_memories();
    configure(2'd1, 0, 1023);

    for (int round = 0; round < 2; round++) begin
      int start_pushes;
      int start_drops;
      int start_singles;
      $display("[%s] round %0d: 530 events back to back, no credit returned", test_name, round);
      credit_mode = CREDIT_HOLD;
      start_pushes = pushes;
      start_drops = seen_drops;
      for (int i = 0; i < 530; i++) begin
        present(passing_event());
        step();
      end
      step(40);
      drops = seen_drops - start_drops;
      kept = 530 - drops;
      held = kept - (pushes - start_pushes);
      $display("[%s] %0d pushed, %0d held, %0d dropped", test_name, pushes - start_pushes, held, drops);
      if (pushes - start_pushes != CREDITS) begin
        fail($sformatf("%0d pushes on %0d credits", pushes - start_pushes, CREDITS));
      end

      // Allow one single read out of the buffer beside the output register
      if (held < BUFFER_DEPTH + 1 || held > BUFFER_DEPTH + 2) begin
        fail($sformatf("lane held %0d singles, expected %0d in the buffer, one in the output register %s",
                       held, BUFFER_DEPTH, "and at most one read out"));
      end
      if (round == 0) begin
        first_held = held;
      end else if (held != first_held) begin
        fail($sformatf("lane held %0d singles after the pointers wrapped, %0d before", held, first_held));
      end
      if (st_busy !== 1'b1) fail("st_busy low with a full buffer");

      // The drops need not be the last events, because a starved buffer read can free a place late
      skips_allowed = drops;

      // Spaced events into the full buffer are dropped one by one
      for (int i = 0; i < 5; i++) begin
        start_drops = seen_drops;
        present(passing_event());
        step(25);
        if (seen_drops != start_drops + 1) begin
          fail($sformatf("event into a full buffer gave %0d drop pulses", seen_drops - start_drops));
        end
        if (seen_drops > start_drops) void'(expect_q.pop_back());
      end

      // One credit frees exactly one place
      credit_mode = CREDIT_MANUAL;
      manual_credits = 1;
      step(25);
      start_drops = seen_drops;
      present(passing_event());
      step(25);
      if (seen_drops != start_drops) fail("event dropped although one place was free");
      present(passing_event());
      step(25);
      if (seen_drops != start_drops + 1) fail("event kept although the buffer was full again");
      if (seen_drops > start_drops) void'(expect_q.pop_back());

      $display("[%s] returning credits", test_name);
      start_singles = singles_seen;
      credit_mode = CREDIT_PROMPT;
      drain($sformatf("round %0d drain", round), 4000);
      if (skips_allowed != 0) fail($sformatf("%0d dropped singles still came out or were never dropped",
                                             skips_allowed));
      skips_allowed = 0;
      $display("[%s] %0d singles left after the credits returned", test_name, singles_seen - start_singles);
      credit_mode = CREDIT_RANDOM;
      bursts(20, 20, 20, 100);
      credit_mode = CREDIT_PROMPT;
      drain($sformatf("round %0d traffic", round));
    end
  endtask

  // One event with a chosen energy, on its own crystal entry
  task automatic energy_event(input int wanted);
    logic [79:0] ev;
    position_t p;
    int gain;
    logic [7:0] crystal;
    gain = -1;
    for (int i = 0; i < 1000 && gain < 0; i++) begin
      ev = random_event();
      p = position(ev, GRID_BITS);
      if (p.total > 1100) gain = gain_for_energy(p.total, wanted);
    end
    if (gain < 0) begin
      fail($sformatf("no event found for energy %0d", wanted));
      return;
    end
    crystal = 8'($urandom);
    write_map(entry_address(p, GRID_BITS), {1'b1, 7'($urandom), crystal});
    write_cal(crystal, {16'(gain), 14'($urandom), 18'($urandom)});
    present(ev);
    step(22);
  endtask

  task automatic saturated_event();
    logic [79:0] ev;
    position_t p;
    logic [7:0] crystal;
    ev = make_event(4095, $urandom_range(2000, 4095), 4095, $urandom_range(2000, 4095), 4095, $urandom);
    p = position(ev, GRID_BITS);
    crystal = 8'($urandom);
    write_map(entry_address(p, GRID_BITS), {1'b1, 7'($urandom), crystal});
    write_cal(crystal, {16'hFFFF, 14'($urandom), 18'($urandom)});
    present(ev);
    step(22);
  endtask

  task automatic map_reject_event();
    logic [79:0] ev;
    position_t p;
    ev = random_event();
    p = position(ev, GRID_BITS);
    write_map(entry_address(p, GRID_BITS), {1'b0, 7'($urandom), 8'($urandom)});
    present(ev);
    step(22);
  endtask

  // Energy window edges and crystal map rejects
  task automatic run_energy_map();
    int windows [8][2] = '{'{350, 650}, '{0, 1023}, '{511, 511}, '{0, 5}, '{1000, 1023}, '{1, 1022},
                           '{600, 400}, '{1023, 1023}};
    make_contents(80, 3000, 8000);
    load_memories();
    for (int w = 0; w < 8; w++) begin
      int low;
      int high;
      int wanted [8];
      low = windows[w][0];
      high = windows[w][1];
      configure(2'(w), low, high);
      $display("[%s] energy window %0d to %0d", test_name, low, high);
      wanted = '{low - 1, low, low + 1, high - 1, high, high + 1, 0, 1023};
      for (int i = 0; i < 8; i++) begin
        if (wanted[i] >= 0 && wanted[i] <= 1023) energy_event(wanted[i]);
      end
      saturated_event();
      for (int i = 0; i < 4; i++) map_reject_event();
      drain($sformatf("window %0d to %0d", low, high));
    end

    // Random traffic over the default window
    make_contents(70, 3000, 8000);
    load_memories();
    configure(2'd2, 350, 650);
    $display("[%s] random traffic, 70%% of map entries valid", test_name);
    credit_mode = CREDIT_PROMPT;
    bursts(40, 20, 5, 0);
    drain("random traffic");
  endtask

  // Split a front sum over the four anodes
  function automatic logic [79:0] event_with_sums(input int unsigned front, input int unsigned back);
    int unsigned part [4];
    int unsigned left;
    left = front;
    for (int i = 0; i < 3; i++) begin
      int unsigned low;
      int unsigned high;
      low = (left > 4095 * (3 - i)) ? left - 4095 * (3 - i) : 0;
      high = (left < 4095) ? left : 4095;
      part[i] = $urandom_range(low, high);
      left -= part[i];
    end
    part[3] = left;
    return make_event(part[0], part[1], part[2], part[3], back, $urandom);
  endfunction

  // Depth ratios within a few counts of each quotient step, with thresholds at Q and Q + 1
  task automatic ratio_boundaries();
    int events;
    events = 0;
    $display("[%s] depth ratio next to every quotient boundary", test_name);
    for (int m = 1; m <= 63; m++) begin
      for (int n = 0; n < 6; n++) begin
        int d;
        int unsigned total;
        int unsigned front;
        bit found;
        logic [79:0] ev;
        position_t p;
        logic [7:0] crystal;
        int above;
        d = $urandom_range(0, 16) - 8;
        found = 0;

        // Find a total T for which 64 F = m T + d has a whole F and an energy E = T - F in range
        for (int tries = 0; tries < 400 && !found; tries++) begin
          total = $urandom_range(600, 20475);
          if ((int'(m * total) + d) % 64 == 0 && int'(m * total) + d > 0) begin
            front = (m * total + d) / 64;
            found = front <= 16380 && front <= total && total - front <= 4095;
          end
        end
        if (!found) continue;
        ev = event_with_sums(front, total - front);
        p = position(ev, GRID_BITS);
        above = (p.q < 63) ? int'(p.q) + 1 : 63;
        crystal = 8'($urandom);
        write_map(entry_address(p, GRID_BITS), {1'b1, 7'($urandom), crystal});
        write_cal(crystal, {16'($urandom), 14'($urandom), p.q, 6'(above), 6'($urandom)});
        present(ev);
        step(3);
        events++;
      end
    end
    drain("ratio boundaries");
    $display("[%s] %0d events next to quotient boundaries", test_name, events);
  endtask

  // Depth layer beside each threshold
  task automatic run_thresholds();
    run_case("lane_thresholds", 0, 0);
    make_contents(100, 3000, 8000);
    load_memories();
    configure(2'd3, 0, 1023);
    $display("[%s] depth ratio at, below and above each threshold", test_name);
    for (int n = 0; n < 160; n++) begin
      logic [79:0] ev;
      position_t p;
      logic [7:0] crystal;
      int thresholds [3];
      int unsigned e;
      case (n % 8)
        0: ev = make_event(0, 0, 0, 0, $urandom_range(1, 4095), $urandom);
        1: ev = make_event($urandom_range(1, 4095), $urandom_range(0, 4095), $urandom_range(0, 4095),
                           $urandom_range(0, 4095), 0, $urandom);
        2: ev = make_event(0, 0, 0, 0, 0, $urandom);
        3: ev = make_event($urandom_range(1, 60), 0, 0, 0, 4095, $urandom);
        default: begin
          e = $urandom_range(0, 4095);
          ev = make_event($urandom_range(0, 4095), $urandom_range(0, 4095), $urandom_range(0, 4095),
                          $urandom_range(0, 4095), e, $urandom);
        end
      endcase
      p = position(ev, GRID_BITS);
      for (int t = 0; t < 3; t++) begin
        case ($urandom_range(0, 5))
          0: thresholds[t] = int'(p.q) - 1;
          1, 2: thresholds[t] = int'(p.q);
          3: thresholds[t] = int'(p.q) + 1;
          4: thresholds[t] = 0;
          default: thresholds[t] = 63;
        endcase
        if (thresholds[t] < 0) thresholds[t] = 0;
        if (thresholds[t] > 63) thresholds[t] = 63;
      end
      crystal = 8'($urandom);
      write_map(entry_address(p, GRID_BITS), {1'b1, 7'($urandom), crystal});
      write_cal(crystal, {16'($urandom), 14'($urandom), 6'(thresholds[0]), 6'(thresholds[1]),
                          6'(thresholds[2])});
      present(ev);
      step(3);
    end
    drain("thresholds");
    ratio_boundaries();
  endtask

  // Memory access during full-rate events
  bit spi_stop = 0;
  int hot_addresses [$];

  // Random access that keeps each map entry's valid flag
  function automatic void random_access(output bit write, output bit sel, output logic [ADDR_BITS-1:0] addr,
                                        output logic [47:0] value);
    logic [47:0] word;
    write = 1'($urandom);
    sel = 1'($urandom);
    if (hot_addresses.size() > 0 && $urandom_range(0, 99) < 60) begin
      addr = ADDR_BITS'(hot_addresses[$urandom_range(0, hot_addresses.size() - 1)]);
    end else begin
      addr = ADDR_BITS'($urandom);
    end
    word = current_word(int'(addr));
    if (sel) begin
      if ($urandom_range(0, 1) == 1) addr[7:0] = word[7:0];
      addr[ADDR_BITS-1:8] = (ADDR_BITS-8)'($urandom);
      value = {$urandom, $urandom};
    end else begin
      value = {$urandom, word[15], 15'($urandom)};
    end
  endfunction

  task automatic spi_traffic();
    while (!spi_stop) begin
      bit write;
      bit sel;
      logic [ADDR_BITS-1:0] addr;
      logic [47:0] value;
      random_access(write, sel, addr, value);
      mem_access(write, sel, addr, value);
      step($urandom_range(0, 3));
    end
  endtask

  task automatic event_traffic(input int count);
    for (int n = 0; n < count; n++) begin
      int length;
      length = $urandom_range(5, 80);
      for (int i = 0; i < length; i++) begin
        logic [79:0] ev;
        ev = random_event();
        hot_addresses.push_back(int'(map_address(ev, GRID_BITS)));
        if (hot_addresses.size() > 16) void'(hot_addresses.pop_front());
        present(ev);
        step();
      end
      step($urandom_range(0, 20));
    end
  endtask

  task automatic run_memaccess();
    make_contents(85, 3000, 8000);
    load_memories();
    configure(2'd0, 0, 1023);
    credit_mode = CREDIT_PROMPT;
    $display("[%s] reads and writes under bursts of one event a cycle", test_name);
    spi_stop = 0;
    mem_accesses = 0;
    mem_latency_max = 0;
    fork
      spi_traffic();
      begin
        event_traffic(40);
        spi_stop = 1;
      end
    join
    drain("full-rate bursts");
    $display("[%s] %0d accesses, longest %0d cycles", test_name, mem_accesses, mem_latency_max);

    // At the link rate every access completes in time, whatever its phase
    $display("[%s] one event every 10 cycles, an access at each phase", test_name);
    mem_strict = 1;
    mem_latency_max = 0;
    for (int n = 0; n < 40; n++) begin
      int phase;
      logic [79:0] ev;
      bit write;
      bit sel;
      logic [ADDR_BITS-1:0] addr;
      logic [47:0] value;
      phase = n % 10;
      for (int i = 0; i < 20; i++) begin
        if (i % 10 == 0) begin
          ev = random_event();
          hot_addresses.push_back(int'(map_address(ev, GRID_BITS)));
          if (hot_addresses.size() > 16) void'(hot_addresses.pop_front());
          present(ev);
        end
        if (i == phase) begin
          if (mem_pending) begin
            fail("memory access still outstanding after 10 cycles");
            mem_wait();
          end
          random_access(write, sel, addr, value);
          mem_issue(write, sel, addr, value);
        end
        step();
      end
    end
    step(12);
    mem_strict = 0;
    drain("link rate");
    $display("[%s] longest access at the link rate %0d cycles", test_name, mem_latency_max);
    read_hold();
  endtask

  // Each access starts with a full-rate burst, so the capture flops change while mem_rdata holds
  task automatic read_hold();
    int start_cycles;
    int reads;
    $display("[%s] read data held through full-rate bursts", test_name);
    start_cycles = rdata_hold_cycles;
    reads = 0;
    for (int n = 0; n < 30; n++) begin
      int length;
      bit write;
      bit sel;
      logic [ADDR_BITS-1:0] addr;
      logic [47:0] value;

      // Read the map and calibration memories in turn, with a write every third access
      random_access(write, sel, addr, value);
      write = (n % 3 == 2);
      if (!write) begin
        sel = 1'(reads % 2);
        reads++;
      end
      mem_issue(write, sel, addr, value);

      length = $urandom_range(8, 40);
      for (int i = 0; i < length; i++) begin
        present(($urandom_range(0, 99) < 80) ? passing_event() : random_event());
        step();
      end
      mem_wait();
      step($urandom_range(0, 4));
    end
    drain("read data hold");
    $display("[%s] cycle %0d: mem_rdata held in %0d cycles around %0d reads", test_name, cycle,
             rdata_hold_cycles - start_cycles, reads);
  endtask

  // BIST port
  task automatic bist_op(input bit write, input bit read, input int addr, input bit value);
    bist_addr = 10'(addr);
    bist_wen = write;
    bist_ren = read;
    bist_data = value;
    bist_expect = read ? value : 1'($urandom);
    step();
  endtask

  task automatic bist_idle(input int n);
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    for (int i = 0; i < n; i++) begin
      bist_addr = 10'($urandom);
      bist_data = 1'($urandom);
      bist_expect = 1'($urandom);
      step();
    end
  endtask

  task automatic bist_enter();
    bist_active = 1'b1;
    bist_idle(2);
    bist_en = 1'b1;
    bist_idle(2);
  endtask

  task automatic bist_exit();
    bist_idle(8);
    bist_en = 1'b0;
    bist_idle(2);
    bist_active = 1'b0;
    step(2);
  endtask

  task automatic bist_flag_clear();
    bist_clear = 1'b1;
    clear_set_cycle = cycle;
    bist_idle(4);
  endtask

  task automatic bist_check(input logic [2:0] want, input string where);
    bist_idle(8);
    if (bist_fail !== want) fail($sformatf("%s: bist_fail %b, expected %b", where, bist_fail, want));
    else $display("[%s] %s: bist_fail %b", test_name, where, bist_fail);
  endtask

  task automatic march_element(input bit up, input bit read, input bit read_value, input bit write,
                               input bit write_value);
    for (int i = 0; i < MAP_SRAM_WORDS; i++) begin
      int addr;
      addr = up ? i : MAP_SRAM_WORDS - 1 - i;
      if (read) bist_op(0, 1, addr, read_value);
      if (write) bist_op(1, 0, addr, write_value);
    end
  endtask

  // Address outside the SRAM words 200 to 203 that the short March below uses
  function automatic logic [ADDR_BITS-1:0] edge_address(input bit sel);
    logic [ADDR_BITS-1:0] addr;
    int word;
    do begin
      addr = ADDR_BITS'($urandom);
      if (sel) addr = ADDR_BITS'(addr[7:0]);
      word = sel ? int'(addr) : int'(addr) / ENTRIES_PER_WORD;
    end while (((word >> 2) & 63) == 50);
    return addr;
  endfunction

  // One BIST sequence with a memory access issued at a chosen cycle around an edge of BIST mode
  task automatic bist_edge_access(input bit at_exit, input int offset, input bit write, input bit sel);
    logic [ADDR_BITS-1:0] addr;
    logic [47:0] previous;
    logic [47:0] value;
    int w;
    addr = edge_address(sel);
    w = word_index(sel, addr);
    previous = {$urandom, $urandom};
    value = {$urandom, $urandom};
    if (!sel) begin
      previous[47:16] = '0;
      value[47:16] = '0;
    end
    mem_access(1, sel, addr, previous);
    mem_bist_edge = 1;
    bist_rise_cycle = NEVER;
    bist_fall_cycle = NEVER;

    // Enter, with the access at offset from the rise of bist_active
    for (int i = -2; i <= 3; i++) begin
      if (i == 0) begin
        bist_active = 1'b1;
        bist_rise_cycle = cycle;
      end
      if (i == 2) bist_en = 1'b1;
      if (!at_exit && i == offset) mem_issue(write, sel, addr, value);
      bist_idle(1);
    end
    bist_flag_clear();

    // Write and read back both backgrounds at words 200 to 203 of all three memories
    for (int b = 0; b < 2; b++) begin
      for (int a = 200; a < 204; a++) bist_op(1, 0, a, 1'(b));
      for (int a = 200; a < 204; a++) bist_op(0, 1, a, 1'(b));
    end
    bist_idle(8);
    if (bist_fail !== 3'b000) fail($sformatf("short March beside an access at a BIST edge: bist_fail %b", bist_fail));

    // Leave, with the access at offset from the fall of bist_en
    for (int i = -2; i <= 5; i++) begin
      if (i == 0) bist_en = 1'b0;
      if (i == 2) begin
        bist_active = 1'b0;
        bist_fall_cycle = cycle;
      end
      if (at_exit && i == offset) mem_issue(write, sel, addr, value);
      bist_idle(1);
    end
    mem_wait();
    mem_bist_edge = 0;
    if (bist_fail !== 3'b000) fail($sformatf("bist_fail %b after an access at a BIST edge", bist_fail));

    // Read the word back in functional mode
    mem_access(0, sel, addr, {$urandom, $urandom});
    if (current_word(w) !== (write ? (sel ? value : {32'd0, value[15:0]}) : previous)) begin
      fail("bench lost track of the word written at a BIST edge");
    end
  endtask

  task automatic run_bist_edges();
    $display("[%s] memory access at each cycle around the edges of BIST mode", test_name);
    bist_watch = 0;
    for (int sel = 0; sel < 2; sel++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = -1; offset <= 3; offset++) bist_edge_access(0, offset, 1'(write), 1'(sel));
        for (int offset = -1; offset <= 4; offset++) bist_edge_access(1, offset, 1'(write), 1'(sel));
      end
    end
    $display("[%s] cycle %0d: %0d accesses around BIST edges done", test_name, cycle, 2 * 2 * 11);
    buffer_pointers_after_bist();
    bist_watch = 1;
  endtask

  // Singles after BIST must start at buffer word 0, which still holds the March background before
  task automatic buffer_pointers_after_bist();
    logic [79:0] ev [8];
    $display("[%s] buffer pointers restart at word 0 after BIST", test_name);
    configure(2'd1, 0, 1023);
    for (int i = 0; i < 8; i++) begin
      position_t p;
      logic [7:0] crystal;
      ev[i] = random_event();
      p = position(ev[i], GRID_BITS);
      crystal = 8'($urandom);
      write_map(entry_address(p, GRID_BITS), {1'b1, 7'($urandom), crystal});
      write_cal(crystal, {16'($urandom), 14'($urandom), 18'($urandom)});
    end

    // Four singles are pushed, one waits in the output register and three go to words 0 to 2
    credit_mode = CREDIT_HOLD;
    for (int i = 0; i < 8; i++) begin
      present(ev[i]);
      step();
    end
    step(30);
    credit_mode = CREDIT_PROMPT;
    drain("singles after BIST");
    cfg_enable = 1'b0;
    step(5);

    bist_enter();
    bist_flag_clear();
    for (int a = 3; a < 6; a++) bist_op(0, 1, a, 0);
    bist_idle(8);
    if (bist_fail[2] !== 1'b0) fail("buffer words 3 to 5 changed after BIST, where no single was written");
    for (int a = 0; a < 3; a++) bist_op(0, 1, a, 0);
    bist_idle(8);
    if (bist_fail[2] !== 1'b1) fail("buffer words 0 to 2 hold no single, so the pointers did not restart at 0 after BIST");
    bist_flag_clear();
    bist_check(3'b000, "flags cleared after the buffer check");
    bist_exit();
  endtask

  task automatic run_bist();
    int unsigned start;
    make_contents(90, 3000, 8000);
    load_memories();
    configure(2'd2, 350, 650);

    // Move the buffer pointers before the run
    credit_mode = CREDIT_HOLD;
    for (int i = 0; i < 200; i++) begin
      present(passing_event());
      step();
    end
    credit_mode = CREDIT_PROMPT;
    drain("traffic before BIST");
    cfg_enable = 1'b0;
    step(5);

    $display("[%s] March C- over %0d addresses", test_name, MAP_SRAM_WORDS);
    bist_watch = 0;
    bist_enter();
    bist_flag_clear();
    bist_check(3'b000, "after clear");
    start = cycle;
    march_element(1, 0, 0, 1, 0);
    march_element(1, 1, 0, 1, 1);
    march_element(1, 1, 1, 1, 0);
    march_element(0, 1, 0, 1, 1);
    march_element(0, 1, 1, 1, 0);
    march_element(0, 1, 0, 0, 0);
    $display("[%s] March C- took %0d cycles", test_name, cycle - start);
    bist_check(3'b000, "March C-");
    bist_exit();

    // Words that differ from the background after the March, and in HR one
    // word for each end of every other entry of a map word
    write_map(5 * ENTRIES_PER_WORD, 16'h8000);
    write_map(6 * ENTRIES_PER_WORD, 16'h0001);
    for (int k = 1; k < ENTRIES_PER_WORD; k++) begin
      write_map((20 + k) * ENTRIES_PER_WORD + k, 16'h8000);
      write_map((24 + k) * ENTRIES_PER_WORD + k, 16'h0001);
    end
    write_cal(8'd10, 48'h8000_0000_0000);
    write_cal(8'd11, 48'h0000_0000_0001);
    write_map_word(12, 16'hFFFF);
    write_cal(8'd12, 48'hFFFF_FFFF_FFFF);
    write_map_word(450, 16'hFFFF);

    bist_enter();
    bist_flag_clear();
    bist_op(0, 1, 4, 0);
    bist_check(3'b000, "zero word");
    bist_op(0, 1, 5, 0);
    bist_check(3'b001, "map bit 15 set");
    bist_op(0, 1, 4, 0);
    bist_op(0, 1, 200, 0);
    bist_check(3'b001, "map flag sticky");
    bist_flag_clear();
    bist_check(3'b000, "cleared");
    bist_op(0, 1, 6, 0);
    bist_check(3'b001, "map bit 0 set");
    bist_flag_clear();
    for (int k = 1; k < ENTRIES_PER_WORD; k++) begin
      bist_op(0, 1, 20 + k, 0);
      bist_check(3'b001, $sformatf("map bit %0d set", 16 * k + 15));
      bist_flag_clear();
      bist_op(0, 1, 24 + k, 0);
      bist_check(3'b001, $sformatf("map bit %0d set", 16 * k));
      bist_flag_clear();
    end
    bist_op(0, 1, 10, 0);
    bist_check(3'b010, "calibration bit 47 set");
    bist_flag_clear();
    bist_op(0, 1, 11, 0);
    bist_check(3'b010, "calibration bit 0 set");
    bist_flag_clear();
    bist_op(0, 1, 12, 1);
    bist_check(3'b100, "buffer word left at 0");
    bist_flag_clear();
    bist_op(0, 1, 450, 1);
    bist_check(3'b100, "address 450, above the calibration depth");
    bist_flag_clear();
    bist_op(0, 1, 300, 1);
    bist_check(3'b101, "address 300");
    bist_flag_clear();
    bist_op(0, 1, 600, 1);
    bist_check(3'b001, "address 600, above the buffer depth");
    bist_flag_clear();
    bist_op(0, 1, 1023, 1);
    bist_check(3'b001, "address 1023");
    bist_flag_clear();
    bist_op(1, 0, 700, 1);
    bist_op(0, 1, 700, 1);
    bist_op(0, 1, 188, 0);
    bist_check(3'b000, "write at 700 reaches the map alone");
    bist_op(0, 1, 5, 0);
    bist_check(3'b001, "map flag set again");
    bist_exit();
    bist_check(3'b001, "flag kept after BIST ends");
    bist_enter();
    bist_flag_clear();
    bist_check(3'b000, "cleared again");
    bist_exit();
    bist_watch = 1;
    run_bist_edges();

    // Reload and run through the buffer again
    $display("[%s] reload and traffic after BIST", test_name);
    make_contents(90, 3000, 8000);
    load_memories();
    configure(2'd2, 350, 650);
    credit_mode = CREDIT_HOLD;
    for (int i = 0; i < 300; i++) begin
      present(passing_event());
      step();
    end
    step(30);
    if (seen_drops != 0) fail("buffer dropped singles after BIST");
    credit_mode = CREDIT_PROMPT;
    drain("buffer after BIST");
    credit_mode = CREDIT_RANDOM;
    bursts(20, 16, 10, 70);
    credit_mode = CREDIT_PROMPT;
    drain("traffic after BIST");
  endtask

  // Reset of the lane in mid-traffic
  function automatic void reset_bench_state();
    expect_q.delete();
    mem_pending = 0;
    pushes = 0;
    credits_returned = 0;
    hold_timer = 0;
    burst_left = 0;
    manual_credits = 0;
    expected_events = 0;
    expected_map_rejects = 0;
    expected_energy_rejects = 0;
    seen_events = 0;
    seen_map_rejects = 0;
    seen_energy_rejects = 0;
    seen_drops = 0;
    singles_seen = 0;
  endfunction

  // Assert reset asynchronously after the rising edge, hold it over two edges, release at a falling edge
  task automatic pulse_reset();
    real delay;
    @(posedge clk);
    delay = 0.5 + (period_ns / 2.0 - 1.0) * real'($urandom_range(0, 1000)) / 1000.0;
    #(delay);
    rst_n = 1'b0;
    reset_bench_state();
    step(3);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
  endtask

  // Check an event and a map read straight after a reset
  task automatic check_after_reset(input string where);
    logic [79:0] ev;
    int unsigned release_cycle;
    release_cycle = cycle;
    ev = passing_event();
    present(ev);
    mem_issue(0, 0, ADDR_BITS'(map_address(ev, GRID_BITS)), {$urandom, $urandom});
    step();
    mem_wait();
    while (singles_seen == 0 && cycle < release_cycle + 30) step();
    if (singles_seen == 0) fail($sformatf("%s: no single from the event after reset", where));
    mem_access(0, 1, ADDR_BITS'(current_word(int'(map_address(ev, GRID_BITS))) & 48'hFF), {$urandom, $urandom});
    drain(where, 3000, 0);
  endtask

  // Reset at every cycle of an event's and an SPI read's trip through the map read
  task automatic reset_sweep();
    credit_mode = CREDIT_PROMPT;
    $display("[%s] reset at each cycle of a map read", test_name);
    for (int offset = 0; offset <= 12; offset++) begin
      logic [79:0] ev;
      ev = passing_event();
      present(ev);
      step(offset);
      pulse_reset();
      check_after_reset($sformatf("reset %0d cycles after an event", offset));
    end
    for (int offset = 0; offset <= 6; offset++) begin
      mem_issue(0, 0, ADDR_BITS'($urandom), {$urandom, $urandom});
      step(offset);
      pulse_reset();
      check_after_reset($sformatf("reset %0d cycles after a map read", offset));
    end
    $display("[%s] cycle %0d: reset sweep done", test_name, cycle);
  endtask

  task automatic run_reset();
    make_contents(85, 3000, 8000);
    load_memories();
    configure(2'd1, 350, 650);
    for (int round = 0; round < 4; round++) begin
      real delay;
      int unsigned release_cycle;
      logic [ADDR_BITS-1:0] addr;
      logic [47:0] value;
      credit_mode = (round % 2 == 1) ? CREDIT_HOLD : CREDIT_RANDOM;
      $display("[%s] round %0d: traffic, then reset", test_name, round);
      for (int i = 0; i < 150; i++) begin
        present(($urandom_range(0, 99) < 60) ? passing_event() : random_event());
        step($urandom_range(1, 3));
      end
      if (mem_pending) mem_wait();
      mem_issue(0, 1'(round), ADDR_BITS'($urandom), {$urandom, $urandom});
      step();
      present(passing_event());

      // Assert asynchronously after the rising edge, release at a falling edge
      @(posedge clk);
      delay = 0.5 + (period_ns / 2.0 - 1.0) * real'($urandom_range(0, 1000)) / 1000.0;
      #(delay);
      rst_n = 1'b0;
      reset_bench_state();

      // Drive credit and BIST inputs high up to the last edge in reset, which must not keep them
      for (int i = 0; i < 6; i++) begin
        @(negedge clk);
        present(random_event());
        if (i == 2) mem_issue(1, 0, ADDR_BITS'($urandom), {$urandom, $urandom});
        reset_credit = (i >= 3);
        bist_en = (i >= 3);
        bist_wen = (i >= 3);
        bist_ren = (i >= 4);
        bist_clear = 1'b1;
        clear_set_cycle = cycle;
      end

      // Event and access in the first cycle after reset
      rst_n = 1'b1;
      reset_release_cycle = cycle;
      reset_credit = 0;
      sg_credit = 1'b0;
      bist_en = 1'b0;
      bist_wen = 1'b0;
      bist_ren = 1'b0;
      bist_clear = 1'b0;
      credit_mode = CREDIT_PROMPT;
      present(passing_event());
      addr = ADDR_BITS'($urandom);
      if (round % 2 == 0) begin
        mem_issue(0, 0, addr, {$urandom, $urandom});
      end else begin
        value = current_word(MAP_ENTRIES + int'(addr[7:0]));
        value[31:0] = $urandom;
        mem_issue(1, 1, addr, value);
      end
      release_cycle = cycle;
      step();
      mem_wait();
      while (singles_seen == 0 && cycle < release_cycle + 30) step();
      if (singles_seen == 0) begin
        fail("no single from the event presented in the first cycle after reset");
      end else begin
        $display("[%s] first cycle after reset: access acknowledged in cycle +%0d, %s", test_name,
                 mem_ack_cycle - release_cycle, "event left as the first single");
      end
      if (round % 2 == 1) mem_access(0, 1, addr, {$urandom, $urandom});
      for (int i = 0; i < 100; i++) begin
        present(($urandom_range(0, 99) < 60) ? passing_event() : random_event());
        step($urandom_range(1, 3));
      end
      drain($sformatf("round %0d after reset", round));
      check_credit_count($sformatf("round %0d after reset", round));
    end
    reset_sweep();
    check_credit_count("after the reset sweep");

    // A disabled lane ignores events and still sends what it holds
    $display("[%s] disable with singles held", test_name);
    credit_mode = CREDIT_HOLD;
    for (int i = 0; i < 20; i++) begin
      present(passing_event());
      step();
    end
    step(30);
    cfg_enable = 1'b0;
    for (int i = 0; i < 40; i++) begin
      present(passing_event());
      step();
    end
    if (st_busy !== 1'b1) fail("st_busy low on a disabled lane that holds singles");
    if (expect_q.size() != 16) fail($sformatf("%0d singles held, expected 16", expect_q.size()));
    credit_mode = CREDIT_PROMPT;
    drain("disabled lane");
    cfg_enable = 1'b1;
    step(2);
    bursts(10, 10, 5, 80);
    drain("enabled again");
  endtask

  // Event at a chosen flood position, with random sums
  function automatic logic [79:0] event_at(input int x, input int y);
    logic [79:0] ev;
    position_t p;
    for (int tries = 0; tries < 400; tries++) begin
      int front;
      int s1;
      int s2;
      int low;
      int high;
      int c;
      front = $urandom_range(2 * SIDE, 16380);
      s1 = ((2 * x + 1) * front) / (2 * SIDE);
      s2 = ((2 * y + 1) * front) / (2 * SIDE);

      // B + C = F or C + D = F gives a quotient of SIDE, which saturates
      if (x == SIDE - 1 && $urandom_range(0, 2) == 0) s1 = front;
      if (y == SIDE - 1 && $urandom_range(0, 2) == 0) s2 = front;

      // Choose C so that A, B, C and D all fit in 12 bits
      low = s1 + s2 - front;
      if (low < 0) low = 0;
      if (s1 - 4095 > low) low = s1 - 4095;
      if (s2 - 4095 > low) low = s2 - 4095;
      high = (s1 < s2) ? s1 : s2;
      if (high > 4095) high = 4095;
      if (4095 - front + s1 + s2 < high) high = 4095 - front + s1 + s2;
      if (low > high) continue;
      c = $urandom_range(low, high);
      ev = make_event(front - s1 - s2 + c, s1 - c, c, s2 - c, $urandom_range(0, 4095), $urandom);
      p = position(ev, GRID_BITS);
      if (int'(p.x) == x && int'(p.y) == y) return ev;
    end
    fail($sformatf("no event found at X %0d, Y %0d", x, y));
    return ev;
  endfunction

  // Position of an entry address
  function automatic int entry_x(input int addr);
    return addr % SIDE;
  endfunction

  function automatic int entry_y(input int addr);
    return addr / SIDE;
  endfunction

  // Map contents whose entries differ from their neighbours in the crystal's low bits
  function automatic void entry_contents(input int valid_percent);
    make_contents(valid_percent, 3000, 8000);
    for (int a = 0; a < MAP_ENTRIES; a++) load_map[a][1:0] = 2'(a);
  endfunction

  // Count pairs of back-to-back events in one map SRAM word with different entry selects
  int unsigned last_event_cycle = NEVER;
  int last_event_entry = 0;
  int neighbour_pairs = 0;

  function automatic void present_counted(input logic [79:0] ev);
    int entry;
    entry = int'(map_address(ev, GRID_BITS));
    if (last_event_cycle + 1 == cycle && entry / ENTRIES_PER_WORD == last_event_entry / ENTRIES_PER_WORD &&
        entry != last_event_entry) begin
      neighbour_pairs++;
    end
    last_event_cycle = cycle;
    last_event_entry = entry;
    present(ev);
  endfunction

  // Back-to-back events, edge positions, zero divisors and every entry select
  task automatic run_entries();
    int edges [5];
    entry_contents(75);
    load_memories();
    configure(2'd1, 0, 1023);
    credit_mode = CREDIT_PROMPT;

    // Each ordered pair of entry selects, back to back in one word and in two words
    $display("[%s] back-to-back events, each pair of entry selects in one map word", test_name);
    for (int round = 0; round < 4; round++) begin
      for (int first = 0; first < 4; first++) begin
        for (int second = 0; second < 4; second++) begin
          int x;
          int y;
          x = 4 * $urandom_range(0, SIDE / 4 - 1);
          y = $urandom_range(0, SIDE - 1);
          present_counted(event_at(x + first, y));
          step();
          if (round % 2 == 1) y = $urandom_range(0, SIDE - 1);
          present_counted(event_at(x + second, y));
          step($urandom_range(1, 3));
        end
      end
    end
    drain("pairs of entry selects");

    // Runs at one event a cycle over the entries of one word, in rising, falling and random order
    $display("[%s] runs of events over the entries of one word", test_name);
    for (int run = 0; run < 60; run++) begin
      int x;
      int y;
      int length;
      x = 4 * $urandom_range(0, SIDE / 4 - 1);
      y = $urandom_range(0, SIDE - 1);
      length = $urandom_range(4, 16);
      for (int i = 0; i < length; i++) begin
        int select;
        case (run % 3)
          0: select = i % 4;
          1: select = 3 - i % 4;
          default: select = $urandom_range(0, 3);
        endcase
        present_counted(event_at(x + select, y));
        step();
      end
      step($urandom_range(0, 6));
    end
    drain("runs over one word");

    // Every X in one burst, on the first, last and a random row
    $display("[%s] every X at one event a cycle", test_name);
    for (int row = 0; row < 3; row++) begin
      int y;
      y = (row == 0) ? 0 : (row == 1) ? SIDE - 1 : $urandom_range(1, SIDE - 2);
      for (int x = 0; x < SIDE; x++) begin
        present_counted(event_at(x, y));
        step();
      end
      for (int x = SIDE - 1; x >= 0; x--) begin
        present_counted(event_at(x, SIDE - 1 - y));
        step();
      end
      step(4);
    end
    drain("every X");

    // X and Y at 0, 1, the last two values and the middle, back to back
    $display("[%s] X and Y at the edges of the grid, and zero divisors", test_name);
    edges = '{0, 1, SIDE / 2, SIDE - 2, SIDE - 1};
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 5; j++) begin
          present_counted(event_at(edges[i], edges[j]));
          step((round == 0) ? 1 : $urandom_range(1, 2));
        end
      end
      present_counted(make_event(0, 0, 0, 0, 0, $urandom));
      step();
      present_counted(make_event(0, 0, 0, 0, $urandom_range(1, 4095), $urandom));
      step();
      present_counted(event_at(SIDE - 2, SIDE - 1));
      step();
      present_counted(make_event(0, 0, 0, 0, $urandom_range(1, 4095), $urandom));
      step();
      present_counted(event_at(0, 0));
      step(3);
    end
    drain("grid edges");

    // Random positions at full rate, with credits withheld at random
    $display("[%s] random positions at full rate", test_name);
    credit_mode = CREDIT_RANDOM;
    for (int n = 0; n < 40; n++) begin
      int length;
      length = $urandom_range(2, 24);
      for (int i = 0; i < length; i++) begin
        present_counted(event_at($urandom_range(0, SIDE - 1), $urandom_range(0, SIDE - 1)));
        step();
      end
      step($urandom_range(0, 8));
    end
    credit_mode = CREDIT_PROMPT;
    drain("random positions");
    if (ENTRIES_PER_WORD > 1) begin
      $display("[%s] %0d back-to-back pairs in one map word with different entry selects", test_name,
               neighbour_pairs);
      if (neighbour_pairs < 100) fail("too few back-to-back pairs in one map word");
    end
  endtask

  // Read an entry back and compare with the bench's copy in check_ack
  task automatic read_entry(input int addr);
    mem_access(0, 0, ADDR_BITS'(addr), {$urandom, $urandom});
  endtask

  // New value of an entry that events may read while the write waits. It keeps
  // the valid flag, because the bench decides a map reject when it presents
  // the event, before it knows whether the write came first.
  function automatic logic [47:0] same_flag_entry(input int addr);
    logic [47:0] word;
    word = current_word(addr);
    return {$urandom, word[15], 15'($urandom)};
  endfunction

  // Single-entry map writes, address bits above a memory's depth, and SPI reads next to event reads
  task automatic run_map_access();
    entry_contents(85);
    load_memories();
    configure(2'd2, 0, 1023);
    credit_mode = CREDIT_PROMPT;

    // Write one entry, then read back its word and the entries on either side of it
    $display("[%s] single-entry writes with the rest of the word read back", test_name);
    for (int n = 0; n < 96; n++) begin
      int word;
      int entry;
      word = (n == 0) ? 0 : (n == 1) ? MAP_SRAM_WORDS - 1 : $urandom_range(0, MAP_SRAM_WORDS - 1);
      entry = word * ENTRIES_PER_WORD + (n % ENTRIES_PER_WORD);
      write_map(entry, {1'($urandom_range(0, 99) < 85), 15'($urandom)});
      for (int a = word * ENTRIES_PER_WORD - 1; a <= (word + 1) * ENTRIES_PER_WORD; a++) begin
        if (a >= 0 && a < MAP_ENTRIES) read_entry(a);
      end

      // Events on every entry of the word, back to back. The next write waits
      // until their map reads are done, because it may change a valid flag.
      for (int k = 0; k < ENTRIES_PER_WORD; k++) begin
        present_counted(event_at(entry_x(word * ENTRIES_PER_WORD + k), entry_y(word * ENTRIES_PER_WORD + k)));
        step();
      end
      step($urandom_range(6, 9));
    end
    drain("single-entry writes");

    // Writes of one entry while events read the others of its word
    $display("[%s] single-entry writes during events on the same word", test_name);
    for (int n = 0; n < 48; n++) begin
      int word;
      int entry;
      int length;
      word = $urandom_range(0, MAP_SRAM_WORDS - 1);
      entry = word * ENTRIES_PER_WORD + $urandom_range(0, ENTRIES_PER_WORD - 1);
      length = $urandom_range(2, 10);
      mem_issue(1, 0, ADDR_BITS'(entry), same_flag_entry(entry));
      for (int i = 0; i < length; i++) begin
        int a;
        a = word * ENTRIES_PER_WORD + $urandom_range(0, ENTRIES_PER_WORD - 1);
        if ($urandom_range(0, 3) == 0) a = $urandom_range(0, MAP_ENTRIES - 1);
        present_counted(event_at(entry_x(a), entry_y(a)));
        step();
      end
      mem_wait();
      for (int k = 0; k < ENTRIES_PER_WORD; k++) read_entry(word * ENTRIES_PER_WORD + k);
    end
    drain("writes during events");

    // Every map address bit alone, and calibration words through addresses with bits above 7:0 set
    $display("[%s] each of the %0d map address bits, and calibration addresses above bit 7", test_name,
             ADDR_BITS);
    for (int n = 0; n < 8; n++) begin
      int base;
      base = $urandom_range(0, MAP_ENTRIES - 1);
      write_map(base, 16'($urandom));
      for (int b = 0; b < ADDR_BITS; b++) write_map(base ^ (1 << b), 16'($urandom));
      read_entry(base);
      for (int b = 0; b < ADDR_BITS; b++) read_entry(base ^ (1 << b));
    end
    for (int n = 0; n < 32; n++) begin
      logic [ADDR_BITS-1:0] addr;
      addr = ADDR_BITS'($urandom);
      if (addr[ADDR_BITS-1:8] == '0) addr[ADDR_BITS-1] = 1'b1;
      mem_access(1, 1, addr, {16'($urandom_range(3000, 8000)), $urandom});
      addr[ADDR_BITS-1:8] = (ADDR_BITS-8)'($urandom);
      mem_access(0, 1, addr, {$urandom, $urandom});
      addr[ADDR_BITS-1:8] = '0;
      mem_access(0, 1, addr, {$urandom, $urandom});
    end
    for (int n = 0; n < 64; n++) begin
      present(passing_event());
      step($urandom_range(1, 3));
    end
    drain("address bits");

    // A map access granted in the cycle after the last map read of a burst: the request comes
    // while the burst runs, so it waits exactly until the burst's reads end
    $display("[%s] map accesses granted in the cycle after an event's read", test_name);
    for (int length = 1; length <= 8; length++) begin
      for (int pair = 0; pair < 16; pair++) begin
        int word;
        int j;
        bit write;
        logic [ADDR_BITS-1:0] addr;
        word = $urandom_range(0, MAP_SRAM_WORDS - 1);
        j = $urandom_range(0, length - 1);
        write = ($urandom_range(0, 3) == 0);
        addr = ADDR_BITS'(word * ENTRIES_PER_WORD + (pair % 4) % ENTRIES_PER_WORD);
        for (int i = 0; i < length; i++) begin
          int a;
          a = (i == length - 1) ? word * ENTRIES_PER_WORD + (pair / 4) % ENTRIES_PER_WORD :
                                  $urandom_range(0, MAP_ENTRIES - 1);
          if (i == j) mem_issue(write, 0, addr, same_flag_entry(int'(addr)));
          present_counted(event_at(entry_x(a), entry_y(a)));
          step();
        end
        mem_wait();
        if (write) read_entry(int'(addr));
        step($urandom_range(0, 2));
      end
    end
    drain("accesses after a burst");

    // One event at each offset from a map read, on a neighbouring entry of the same word
    $display("[%s] an event at each offset from a map read", test_name);
    for (int round = 0; round < 4; round++) begin
      for (int offset = -8; offset <= 8; offset++) begin
        int word;
        int a;
        logic [ADDR_BITS-1:0] addr;
        word = $urandom_range(0, MAP_SRAM_WORDS - 1);
        addr = ADDR_BITS'(word * ENTRIES_PER_WORD + $urandom_range(0, ENTRIES_PER_WORD - 1));
        a = word * ENTRIES_PER_WORD + $urandom_range(0, ENTRIES_PER_WORD - 1);
        if (ENTRIES_PER_WORD > 1) while (a == int'(addr)) a = word * ENTRIES_PER_WORD + $urandom_range(0, 3);
        for (int i = -8; i <= 10; i++) begin
          if (i == 0) mem_issue(0, 0, addr, {$urandom, $urandom});
          if (i == offset) present_counted(event_at(entry_x(a), entry_y(a)));
          step();
        end
        mem_wait();
      end
    end
    drain("events around a map read");

    // Map reads in one-cycle gaps between events
    $display("[%s] map reads in one-cycle gaps of a burst", test_name);
    for (int n = 0; n < 40; n++) begin
      int word;
      word = $urandom_range(0, MAP_SRAM_WORDS - 1);
      mem_issue(0, 0, ADDR_BITS'(word * ENTRIES_PER_WORD + $urandom_range(0, ENTRIES_PER_WORD - 1)),
                {$urandom, $urandom});
      for (int i = 0; i < 12; i++) begin
        int a;
        a = word * ENTRIES_PER_WORD + $urandom_range(0, ENTRIES_PER_WORD - 1);
        if (i % 3 != 2) present_counted(event_at(entry_x(a), entry_y(a)));
        step();
      end
      mem_wait();
    end
    drain("reads in gaps");
    $display("[%s] %0d memory accesses, longest %0d cycles", test_name, mem_accesses, mem_latency_max);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "lane testbench %s failed", test_name);
    end
    $finish;
  endtask

  // Test sequence
  initial begin
    int seed;
    for (int i = 0; i < RING; i++) event_ring[i] = NEVER;
    for (int w = 0; w < WORDS; w++) version_count[w] = 0;
    rst_n = 1'b1;
    ev_valid = 1'b0;
    ev_data = '0;
    ev_stamp = '0;
    ev_epoch = 1'b0;
    sg_credit = 1'b0;
    cfg_enable = 1'b0;
    cfg_module = 2'd0;
    cfg_e_low = 10'd350;
    cfg_e_high = 10'd650;
    mem_req = 1'b0;
    mem_write = 1'b0;
    mem_sel = 1'b0;
    mem_addr = '0;
    mem_wdata = '0;
    bist_active = 1'b0;
    bist_en = 1'b0;
    bist_addr = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_data = 1'b0;
    bist_expect = 1'b0;
    bist_clear = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("[%s] seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    // Lower rst_n a quarter period after time 0. The clock gate of mem_rdata is
    // closed in reset, so only a falling edge clears it from a random start state.
    #(period_ns / 4.0);
    rst_n = 1'b0;
    step(2);
    monitor_on = 1;
    step(4);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    step(2);

    case (test_name)
      "latency": run_latency();
      "random": run_random();
      "credits": run_credits();
      "bypass": run_bypass();
      "buffer_full": run_buffer_full();
      "energy_map": run_energy_map();
      "thresholds": run_thresholds();
      "memaccess": run_memaccess();
      "bist": run_bist();
      "reset": run_reset();
      "entries": run_entries();
      "map_access": run_map_access();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
