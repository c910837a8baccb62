// BIST start sweep over the merge's last single

`timescale 1ns / 1ps

module bist_start_tb;

  import melanite_tb_pkg::*;

  localparam string BENCH_NAME = "bist-start";

`include "chip_driver.svh"

  // Backlog of each loaded lane and the BIST figures of the specification
  localparam int FRAMES = 260;
  localparam int TAIL = 24;
  localparam int LOADED = 3;
  localparam int HOLDOFF_MAX = 4095;
  localparam int RUN_CYCLES = 10260;
  localparam int COARSE_STEP = 16;
  localparam int COARSE_LIMIT = 40;
  localparam int FINE_BEFORE = 18;
  localparam int FINE_RUN = 3;

  int points = 0;
  int accepted_points = 0;
  longint forwarded_total = 0;
  longint taken_total [4] = '{0, 0, 0, 0};
  longint run_cycles_read = 0;
  logic [31:0] results = 32'h0;

  task automatic reload();
    for (int k = 0; k < 4; k++) load_lane(k);
    reg_write(R_HOLDOFF, HOLDOFF_MAX);
    reg_write(R_LINK_CTRL, 32'h7);
  endtask

  // Wait until the lanes, the merge and memory access read idle in STATUS
  task automatic wait_idle(input string name);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_read(R_STATUS, status);
      if (status[5:2] == 4'd0 && status[6] && !status[7] && !status[1]) return;
    end
    fail($sformatf("%s: STATUS 0x%02h, the chip never went idle", name, status[7:0]));
  endtask

  // One point. Lane 3 is enabled and silent, so with the hold-off at its
  // largest the merge holds every single of lanes 0 to 2 while their
  // buffers fill. Clearing LANE_CTRL releases the backlog at one single a
  // cycle at most, and the BIST start lands delay core cycles after the
  // earliest moment that SPI allows. Lane 2 holds TAIL more singles, which
  // drain alone at the buffer's rate of one in two cycles, so the last
  // single passes the merge's select stage with no other single around it.
  task automatic run_point(input int delay, output bit accepted);
    logic [31:0] value;
    realtime start;
    longint stamp;
    logic [41:0] unused;
    string name;
    name = $sformatf("start +%0d cycles", delay);
    phase = name;
    points++;
    reg_write(R_LANE_CTRL, 32'hF);
    start = $realtime + 50.0;
    for (int i = 0; i < FRAMES + TAIL; i++) begin
      stamp = module_time(start + 80.0 * i);
      if (i < FRAMES) begin
        unused = send(0, start, stamp);
        unused = send(1, start, stamp);
      end
      unused = send(2, start, stamp + 320);
    end
    wait_links_idle(40000.0);
    #(400.0);
    reg_write(R_LANE_CTRL, 32'h0);
    spi_gap = real'(delay) * period;
    reg_write(R_BIST_CTRL, 32'h1);
    spi_gap = 0;
    reg_read(R_BIST_STATUS, value);
    if (value[2]) begin
      accepted = 1'b0;
      if (value[1] || {value[3], value[0]} != {results[3], results[0]})
        fail($sformatf("%s: BIST_STATUS 0x%h after a refused start, expected the last run's done 0x%h", name, value, results[3:0] & 4'h9));
      reg_read(R_IRQ_STATUS, value);
      if (!value[1]) fail($sformatf("%s: refused start without IRQ_STATUS bit 1 (0x%02h)", name, value[7:0]));
    end else if (value[1]) begin
      accepted = 1'b1;
      accepted_points++;
      for (int i = 0; i < 30 && !value[0]; i++) reg_read(R_BIST_STATUS, value);
      if (value[3:0] != 4'h9) fail($sformatf("%s: BIST_STATUS 0x%h after the run, expected 0x9", name, value));
      results = value;
      reg_read(R_BIST_FAIL, value);
      if (value != 32'h0) fail($sformatf("%s: BIST_FAIL 0x%03h after a run on fault-free memories", name, value));
      reg_read(R_BIST_CYCLES, value);
      run_cycles_read = longint'(value);
      if (value != RUN_CYCLES) fail($sformatf("%s: BIST_CYCLES %0d, expected %0d", name, value, RUN_CYCLES));
    end else begin
      accepted = 1'b0;
      fail($sformatf("%s: BIST_STATUS 0x%h, neither refused nor running", name, value));
    end
    reg_write(R_IRQ_STATUS, 32'hFF);
    wait_idle(name);

    // Every single passes the merge whatever the start did
    forwarded_total += LOADED * FRAMES + TAIL;
    reg_expect(C_FORWARDED, forwarded_total, $sformatf("%s: singles forwarded", name));
    for (int k = 0; k < LOADED; k++) taken_total[k] += FRAMES + (k == 2 ? TAIL : 0);
    note($sformatf("%s: %s", name, accepted ? "accepted, run passed" : "refused"));
    if (accepted) reload();
  endtask

  // Test
  bit outcome [int];
  int first_accepted;
  int last_refused;

  initial begin
    bit accepted;
    int coarse;
    int run;
    while (cycle < 2) @(posedge clk);
    note($sformatf("BIST start sweep, clk and links at %0.2f ns", period));
    chip_reset(12);
    reg_expect(R_ID, longint'(CHIP_ID), "ID");
    reload();
    note($sformatf("memories loaded, hold-off %0d, %0d frames on links 0 and 1 and %0d on link 2 a point", HOLDOFF_MAX,
                   FRAMES, FRAMES + TAIL));

    // Step coarsely to the first accepted start
    coarse = -1;
    for (int i = 0; i < COARSE_LIMIT && coarse < 0; i++) begin
      run_point(i * COARSE_STEP, accepted);
      outcome[i * COARSE_STEP] = accepted;
      if (accepted) coarse = i * COARSE_STEP;
    end
    if (coarse < 0) fail("no start accepted within the coarse steps");
    if (coarse == 0) fail("bench: the first start was accepted, so the backlog did not reach it");

    // Sweep every cycle from below it up to three accepted starts in a row
    run = 0;
    for (int d = coarse - FINE_BEFORE; d <= coarse + FINE_RUN && run < FINE_RUN; d++) begin
      if (d < 0) continue;
      if (!outcome.exists(d)) begin
        run_point(d, accepted);
        outcome[d] = accepted;
      end
      run = outcome[d] ? run + 1 : 0;
    end

    // Counts of the whole sweep
    for (int k = 0; k < 4; k++) begin
      reg_expect(lane_counter(k, L_TAKEN), taken_total[k], $sformatf("lane %0d singles taken", k));
      reg_expect(lane_counter(k, L_BUFFER_DROP), 0, $sformatf("lane %0d buffer drops", k));
    end
    reg_expect(C_LATE, 0, "late singles");

    // With every lane disabled and no more frames, the merge only goes from
    // busy to empty, so no start may be refused after one was accepted
    phase = "sweep";
    first_accepted = -1;
    last_refused = -1;
    foreach (outcome[d]) begin
      if (outcome[d] && first_accepted < 0) first_accepted = d;
      if (!outcome[d]) last_refused = d;
    end
    if (last_refused > first_accepted)
      fail($sformatf("start accepted %0d cycles after the first delay and refused at %0d, later", first_accepted, last_refused));
    foreach (outcome[d]) begin
      if (d >= coarse - FINE_BEFORE && d >= first_accepted - 4 && d <= first_accepted + 1)
        note($sformatf("  delay %0d: %s", d, outcome[d] ? "accepted" : "refused"));
    end
    note($sformatf("sweep: %0d points, %0d accepted, last refused at +%0d, first accepted at +%0d", points,
                   accepted_points, last_refused, first_accepted));
    $display("FIGURE bist_start_points %0d", points);
    $display("FIGURE bist_start_first_accepted %0d", first_accepted);
    if (points < FINE_BEFORE / 2) fail($sformatf("only %0d points run", points));

    if (errors == 0) begin
      note($sformatf("done at %0.1f us", $realtime / 1000.0));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [bist-start] %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0e7);
    $display("BENCH FAIL watchdog at 20 ms");
    $finish;
  end

endmodule
