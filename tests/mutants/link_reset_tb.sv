// Link receiver resets in mid-traffic

`timescale 1ns / 1ps

module link_reset_tb;

  import melanite_tb_pkg::*;

  localparam string BENCH_NAME = "link-reset";

`include "chip_driver.svh"

  localparam int BEFORE = 6;
  localparam realtime SPACING = 120.0;
  localparam int SETTLE_CYCLES = 700;

  logic [87:0] plan_pair [$];
  longint accepted [4] = '{0, 0, 0, 0};

  // Check the pairs received against the plan, in any order
  task automatic check_pairs(input string name);
    bit found;
    if (got_pair.size() != plan_pair.size())
      fail($sformatf("%s: %0d pairs received, expected %0d", name, got_pair.size(), plan_pair.size()));
    foreach (plan_pair[i]) begin
      found = 1'b0;
      foreach (got_pair[j]) if (got_pair[j] === plan_pair[i]) found = 1'b1;
      if (!found) fail($sformatf("%s: pair %s not received", name, pair_text(plan_pair[i])));
    end
    foreach (got_pair[j]) begin
      found = 1'b0;
      foreach (plan_pair[i]) if (got_pair[j] === plan_pair[i]) found = 1'b1;
      if (!found) fail($sformatf("%s: unexpected pair %s", name, pair_text(got_pair[j])));
    end
    got_pair.delete();
    plan_pair.delete();
  endtask

  task automatic check_counts(input string name);
    for (int k = 0; k < 4; k++) begin
      reg_expect(lane_counter(k, L_ACCEPTED), accepted[k], $sformatf("%s: lane %0d events accepted", name, k));
      reg_expect(lane_counter(k, L_FRAMING), 0, $sformatf("%s: link %0d framing errors", name, k));
    end
  endtask

  task automatic enable_all();
    for (int k = 0; k < 4; k++) load_lane(k);
    reg_write(R_LANE_CTRL, 32'hF);
    reg_write(R_LINK_CTRL, 32'hF);
  endtask

  // First frames after a reset on every link, pairing link 0 with 2 and
  // link 1 with 3, with the pairs 1,000 counts apart
  task automatic first_frames(input realtime start);
    longint stamp;
    logic [41:0] single [4];
    stamp = module_time(start);
    for (int k = 0; k < 4; k++) begin
      single[k] = send(k, start, stamp + 1000 * (k % 2) + 2 * (k / 2));
      accepted[k]++;
    end
    plan_pair.push_back(make_pair(single[0], single[2], 1'b0, 1'b0, 1'b0));
    plan_pair.push_back(make_pair(single[1], single[3], 1'b0, 1'b0, 1'b0));
  endtask

  // Soft reset of link k in mid-traffic. BEFORE frames end well before the
  // write lands, one frame is in progress when it lands, and during
  // frames arrive while the reset holds. The first frame after the reset
  // meets a partner on the opposing head.
  task automatic soft_reset_case(input int k, input int during);
    realtime set_edge;
    realtime clear_edge;
    realtime start;
    longint stamp;
    logic [41:0] first;
    logic [41:0] partner;
    logic [41:0] unused;
    logic [31:0] value;
    int p;
    string name;
    name = $sformatf("link %0d soft reset, %0d frames during it", k, during);
    phase = name;
    p = (k + 2) % 4;

    // Plan around the 56th edge of the write that sets the reset
    set_edge = next_edge_time(56);
    for (int i = 0; i < BEFORE; i++) begin
      start = set_edge - 1500.0 + SPACING * i;
      unused = send(k, start, module_time(start));
    end
    accepted[k] += BEFORE;
    unused = send(k, set_edge - 10.0, module_time(set_edge));
    reg_write(R_LINK_CTRL, 32'hF | (32'h10 << k));

    // Frames while the reset holds, and the count read meanwhile
    for (int i = 0; i < during; i++) begin
      start = $realtime + 1000.0 + 200.0 * i;
      unused = send(k, start, module_time(start));
    end
    reg_expect(lane_counter(k, L_ACCEPTED), accepted[k], $sformatf("%s: lane %0d events accepted in the reset", name, k));

    // First frame 120 ns after the 56th edge of the write that clears it
    clear_edge = next_edge_time(56);
    start = clear_edge + 120.0;
    stamp = module_time(start);
    first = send(k, start, stamp);
    partner = send(p, start, stamp + 2);
    accepted[k]++;
    accepted[p]++;
    plan_pair.push_back(make_pair(first, partner, 1'b0, 1'b0, 1'b0));
    reg_write(R_LINK_CTRL, 32'hF);
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (!(launched[k].size() > 0 && launched[k][$] >= start && launched[k][$] - start < 10.0))
      fail("bench: first frame after the reset not launched within a link cycle of its time");
    check_pairs(name);
    reg_read(lane_counter(k, L_ACCEPTED), value);
    if (longint'(value) != accepted[k])
      fail($sformatf("%s: lane %0d accepted %0d events, expected %0d", name, k, value, accepted[k]));
    else
      note($sformatf("%s: lane %0d accepted %0d events, none in the reset, and paired its first frame after it", name,
                     k, value));
  endtask

  // Chip reset in mid-traffic with every link clock running
  task automatic chip_reset_running();
    realtime start;
    logic [41:0] unused;
    phase = "chip reset, link clocks running";
    start = $realtime + 50.0;
    for (int i = 0; i < 20; i++)
      for (int k = 0; k < 4; k++) unused = send(k, start + 96.0 * i, module_time(start + 96.0 * i) + 200 * (k / 2));
    #(800.0);
    chip_reset(12);
    got_pair.delete();
    wait_links_idle(5000.0);
    accepted = '{0, 0, 0, 0};
    enable_all();
    first_frames($realtime + 100.0);
    repeat (SETTLE_CYCLES) @(posedge clk);
    check_pairs(phase);
    check_counts(phase);
    note("chip reset with running link clocks: no event from the frames around it, first frames paired");
  endtask

  // Chip reset in mid-traffic with the link clocks stopped in a frame. The
  // clocks start again after the chip has been set up, and the first frames
  // are sampled from about the seventh link clock edge after that.
  task automatic chip_reset_stopped(input int complete);
    realtime start;
    logic [41:0] unused;
    int sent;
    phase = $sformatf("chip reset, link clocks stopped after %0d frames", complete);
    start = $realtime + 50.0;
    for (int i = 0; i <= complete; i++)
      for (int k = 0; k < 4; k++) unused = send(k, start + 96.0 * i, module_time(start + 96.0 * i) + 200 * (k / 2));
    sent = 0;
    while (sent < 4) begin
      @(posedge clk);
      sent = 0;
      for (int k = 0; k < 4; k++) if (launched[k].size() > 0 && frames[k].size() == 0 && byte_index[k] >= 5) sent++;
    end
    link_running = 4'h0;
    drop_frame = 4'hF;
    chip_reset(12);
    got_pair.delete();
    accepted = '{0, 0, 0, 0};
    enable_all();
    start = $realtime;
    link_running = 4'hF;
    first_frames(start + 6.0 * period);
    repeat (SETTLE_CYCLES) @(posedge clk);
    check_pairs(phase);
    check_counts(phase);
    note($sformatf("chip reset with the link clocks stopped after %0d frames: no event at the restart, first frames paired",
                   complete));
  endtask

  // Test
  initial begin
    while (cycle < 2) @(posedge clk);
    note($sformatf("link receiver resets, clk and links at %0.2f ns", period));
    chip_reset(12);
    reg_expect(R_ID, longint'(CHIP_ID), "ID");
    enable_all();
    note("memories loaded, lanes and links enabled");

    // Soft reset of each link alone, with both parities of the frames that
    // a running receiver would have counted through it
    for (int k = 0; k < 4; k++) begin
      soft_reset_case(k, 2);
      soft_reset_case(k, 3);
    end

    chip_reset_running();
    chip_reset_stopped(2);
    chip_reset_stopped(1);

    phase = "end";
    reg_expect(C_LATE, 0, "late singles");
    if (errors == 0) begin
      note($sformatf("done at %0.1f us", $realtime / 1000.0));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [link-reset] %0d errors", errors);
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
