// Merge unit testbench

`timescale 1ns / 1ps

module merge_tb;

  localparam int SINGLES = 3000;
  localparam int CREDITS = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  sg_valid = 4'b0;
  logic [57:0] sg_data [4];
  wire  [3:0]  sg_credit;
  logic [3:0]  lane_enable = 4'hF;
  logic [11:0] holdoff = 12'd6;
  logic [15:0] cycle_count = 16'd0;
  logic        forward_ready = 1'b1;
  wire         fwd_pending;
  wire         fwd_valid;
  wire  [41:0] fwd_single;
  wire         fwd_late;
  wire         fwd_epoch;
  wire         st_late;
  wire         st_epoch_drop;
  wire  [3:0]  st_taken;
  wire         empty;

  merge dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .sg_valid(sg_valid),
    .sg_data0(sg_data[0]),
    .sg_data1(sg_data[1]),
    .sg_data2(sg_data[2]),
    .sg_data3(sg_data[3]),
    .sg_credit(sg_credit),
    .lane_enable(lane_enable),
    .holdoff(holdoff),
    .epoch(1'b0),
    .new_epoch(1'b0),
    .guard_open(1'b0),
    .guard_end(16'd0),
    .guard_recent(1'b0),
    .cycle_count(cycle_count),
    .flush(1'b0),
    .forward_ready(forward_ready),
    .fwd_pending(fwd_pending),
    .fwd_valid(fwd_valid),
    .fwd_single(fwd_single),
    .fwd_late(fwd_late),
    .fwd_epoch(fwd_epoch),
    .st_late(st_late),
    .st_epoch_drop(st_epoch_drop),
    .st_taken(st_taken),
    .empty(empty)
  );

  real period = 8.0;
  longint cycle = 0;
  int errors = 0;
  int seed = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL [merge] cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    if ($value$plusargs("period_ns=%f", period)) ;
    forever #(period / 2.0) clk = ~clk;
  end

  // Lanes: each holds its singles in time order and pushes one whenever it
  // holds a credit, so that a credit returned in cycle t + 1 after a pop in
  // cycle t refills the freed entry with a push in cycle t + 2, the earliest
  // that the credit rule allows
  logic [41:0] backlog [4][$];
  int credits [4] = '{CREDITS, CREDITS, CREDITS, CREDITS};
  int pause [4] = '{0, 0, 0, 0};

  // Merge FIFO contents as the lanes pushed them, and the single that the
  // last pop took
  logic [41:0] pushed [4][$];
  logic [41:0] popped;
  bit popped_valid = 1'b0;
  int forwarded = 0;
  int back_to_back = 0;
  int refills = 0;
  longint pop_cycle [4][$];

  always @(posedge clk) begin
    if (!rst_n) begin
      sg_valid <= 4'b0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
      forward_ready <= ($urandom_range(0, 99) < 85);

      // A credit seen here was returned for a pop one cycle earlier, and the
      // single must leave on fwd_single in the next cycle
      if ($countones(sg_credit) > 1) fail($sformatf("credits returned to %b in one cycle", sg_credit));
      if (popped_valid) begin
        if (fwd_valid !== 1'b1) fail("no forwarded single in the cycle after the select stage");
        else if (fwd_single !== popped) fail($sformatf("forwarded %011h, the single popped two cycles earlier was %011h", fwd_single, popped));
        forwarded++;
      end else if (fwd_valid === 1'b1) begin
        fail($sformatf("forwarded %011h with no pop before it", fwd_single));
      end
      popped_valid = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (sg_credit[k]) begin
          if (pushed[k].size() == 0) begin
            fail($sformatf("credit returned to lane %0d with its FIFO empty", k));
          end else begin
            popped = pushed[k].pop_front();
            popped_valid = 1'b1;
          end
          pop_cycle[k].push_back(cycle);
          credits[k]++;
        end
      end

      // Push on credit, with a pause now and then so that heads go missing
      for (int k = 0; k < 4; k++) begin
        logic push;
        push = 1'b0;
        if (pause[k] > 0) pause[k]--;
        else if ($urandom_range(0, 99) < 3) pause[k] = $urandom_range(1, 12);
        if (credits[k] > 0 && backlog[k].size() > 0 && pause[k] == 0) begin
          push = 1'b1;
          sg_data[k] <= {cycle_count + 16'd1, backlog[k][0]};
          pushed[k].push_back(backlog[k].pop_front());
          credits[k]--;
          if (pop_cycle[k].size() > 0 && cycle - pop_cycle[k][$] == 0) refills++;
        end
        sg_valid[k] <= push;
      end
    end
    cycle <= cycle + 1;
  end

  // Count picks of one lane in consecutive cycles
  logic [3:0] last_credit = 4'b0;

  always @(posedge clk) begin
    if ((sg_credit & last_credit) != 4'b0) back_to_back++;
    last_credit <= sg_credit;
  end

  // Singles: timestamps that rise by 0 to 9 counts in each lane, the lane
  // number in bits 1:0 and the rest random
  initial begin
    int unsigned t [4];
    logic [41:0] single;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    for (int k = 0; k < 4; k++) t[k] = $urandom_range(0, 20);
    for (int i = 0; i < SINGLES; i++) begin
      for (int k = 0; k < 4; k++) begin
        t[k] += $urandom_range(0, 9);
        single = {t[k][19:0], 20'($urandom), 2'(k)};
        backlog[k].push_back(single);
      end
    end
    for (int k = 0; k < 4; k++) sg_data[k] = '0;
    $display("[merge] %0d singles on each of four lanes, pushed on credit, clk %0.2f ns", SINGLES, period);

    repeat (3) @(posedge clk);
    #(0.3 * period);
    rst_n = 1'b1;

    // Run until every single has left
    while (forwarded < 4 * SINGLES && cycle < 40 * SINGLES) @(posedge clk);
    repeat (10) @(posedge clk);
    for (int k = 0; k < 4; k++) if (pushed[k].size() != 0) fail($sformatf("lane %0d: %0d singles left in the merge", k, pushed[k].size()));
    if (forwarded != 4 * SINGLES) fail($sformatf("%0d singles forwarded, expected %0d", forwarded, 4 * SINGLES));
    $display("[merge] %0d singles forwarded and compared with their pops, %0d picks from one lane in consecutive cycles, %0d entries refilled in the cycle after the credit",
             forwarded, back_to_back, refills);
    if (refills == 0) fail("bench: no entry was refilled at the earliest moment that the credits allow");
    if (errors == 0) begin
      $display("[merge] done at %0.1f us", $realtime / 1000.0);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [merge] %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1.0e7);
    $display("BENCH FAIL watchdog at 10 ms");
    $finish;
  end

endmodule
