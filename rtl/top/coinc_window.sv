// Coincidence window

module coinc_window #(
  parameter int WINDOW_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        fwd_pending,
  input  logic        fwd_valid,
  input  logic [41:0] fwd_single,
  input  logic        fwd_late,
  input  logic        fwd_epoch,
  input  logic [15:0] window_w,
  input  logic [15:0] retention_r,
  input  logic [12:0] win_idle,
  input  logic        clear,
  input  logic        flush,
  output logic        forward_ready,
  output logic        pair_valid,
  output logic [87:0] pair_data,
  input  logic        pair_pop,
  output logic        st_forwarded,
  output logic        st_pair,
  output logic        st_multiple,
  output logic        st_overflow,
  output logic        st_pair_drop
);

  localparam int LAST = WINDOW_DEPTH - 1;

  // Singles forwarded by the merge up to this many cycles after a clear are
  // of the old epoch and are discarded.
  localparam logic [2:0] DISCARD_CYCLES = 3'd4;

  logic        window_clear;
  logic [2:0]  discard_count;
  logic        discard;
  logic        arrival_clock;

  logic        single_valid;
  logic [41:0] single;
  logic        single_late;
  logic        single_epoch;
  logic [19:0] upper_bound;
  logic [19:0] lower_bound;
  logic [19:0] retire_bound;

  logic [12:0] idle_count;
  logic        idle_expired;
  logic        insert;

  logic [41:0] entry [WINDOW_DEPTH + 1];
  logic [WINDOW_DEPTH:0]   entry_clock;
  logic [WINDOW_DEPTH-1:0] entry_valid;
  logic [WINDOW_DEPTH-1:0] entry_paired;
  logic [WINDOW_DEPTH-1:0] live;
  logic [WINDOW_DEPTH-1:0] match;
  logic [WINDOW_DEPTH-1:0] retire;
  logic [WINDOW_DEPTH-1:0] newer_match;
  logic [WINDOW_DEPTH-1:0] pick;
  logic        any_match;
  logic        multiple;
  logic [41:0] partner;
  logic [87:0] pair;

  logic        pair_full;
  logic        pair_push_drop;
  logic [3:0]  pair_count;
  logic [3:0]  pair_free;
  logic [2:0]  in_flight;
  logic        pair_pending;
  logic        pick_clock;
  logic [WINDOW_DEPTH-1:0] pick_q;
  logic        multiple_q;
  logic        late_q;
  logic        epoch_q;
  logic        head_b_q;

  assign window_clear = clear | flush;
  assign discard = window_clear | (discard_count != 3'd0);

  // count the discard cycles after a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= 3'd0;
    end else if (window_clear) begin
      discard_count <= DISCARD_CYCLES;
    end else if (discard_count != 3'd0) begin
      discard_count <= discard_count - 3'd1;
    end
  end

  // Register the arriving single with its window and retention bounds, so
  // that each entry needs only one two-input compare per bound.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_valid <= 1'b0;
    end else begin
      single_valid <= fwd_valid & ~discard;
    end
  end

  clock_gate u_arrival_gate (
    .clk(clk),
    .enable(fwd_valid),
    .test_enable(test_mode),
    .gclk(arrival_clock)
  );

  always_ff @(posedge arrival_clock) begin
    single <= fwd_single;
    single_late <= fwd_late;
    single_epoch <= fwd_epoch;
    upper_bound <= fwd_single[41:22] + {4'd0, window_w};
    lower_bound <= fwd_single[41:22] - {4'd0, window_w};
    retire_bound <= fwd_single[41:22] - {4'd0, retention_r} - 20'd1;
  end

  // clear the window after the idle time
  assign insert = single_valid & ~window_clear;
  assign idle_expired = idle_count >= win_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 13'd0;
    end else if (insert) begin
      idle_count <= 13'd0;
    end else if (!idle_expired) begin
      idle_count <= idle_count + 13'd1;
    end
  end

  // Compare every entry with the arriving single. With d = t(S) - t(E),
  // |d| <= W holds when both t(S) + W - t(E) and t(E) - (t(S) - W) are
  // non-negative, and d > R when t(S) - R - 1 - t(E) is non-negative.
  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      live[e] = entry_valid[e] & ~window_clear & ~idle_expired;
      match[e] = live[e]
               & ~entry_paired[e]
               & (entry[e][1] != single[1])
               & ($signed(upper_bound - entry[e][41:22]) >= 20'sd0)
               & ($signed(entry[e][41:22] - lower_bound) >= 20'sd0);
      retire[e] = live[e] & ($signed(retire_bound - entry[e][41:22]) >= 20'sd0);
    end
  end

  // pick the newest match, entry 0 being the newest
  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      newer_match = match & ((WINDOW_DEPTH'(1) << e) - WINDOW_DEPTH'(1));
      pick[e] = match[e] & ~(|newer_match);
    end
  end

  assign any_match = |match;

  // Flag two or more matches from the matches themselves, beside the pick,
  // so that the flag does not wait for the priority chain.
  always_comb begin
    multiple = 1'b0;
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      for (int f = e + 1; f < WINDOW_DEPTH; f++) begin
        multiple = multiple | (match[e] & match[f]);
      end
    end
  end

  // Keep the pick for one cycle and assemble the pair from the entries after
  // the insertion, so that the compare ends at a few registers. The single is
  // then entry 0 and the partner has moved one place on, into the spill
  // register if it was the oldest entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pending <= 1'b0;
    end else begin
      pair_pending <= insert & any_match;
    end
  end

  clock_gate u_pick_gate (
    .clk(clk),
    .enable(insert & any_match),
    .test_enable(test_mode),
    .gclk(pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    pick_q <= pick;
    multiple_q <= multiple;
    late_q <= single_late;
    epoch_q <= single_epoch;
    head_b_q <= single[1];
  end

  always_comb begin
    partner = 42'd0;
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      partner = partner | ({42{pick_q[e]}} & entry[e + 1]);
    end
  end

  // assemble the pair, head A first
  always_comb begin
    if (head_b_q) begin
      pair = {partner, entry[0], multiple_q, late_q, epoch_q, 1'b0};
    end else begin
      pair = {entry[0], partner, multiple_q, late_q, epoch_q, 1'b0};
    end
  end

  // insert the single and move every entry one place on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_paired <= '0;
    end else if (insert) begin
      entry_valid <= {live[LAST-1:0] & ~retire[LAST-1:0], 1'b1};
      entry_paired <= {entry_paired[LAST-1:0] | pick[LAST-1:0], any_match};
    end else begin
      entry_valid <= live;
    end
  end

  for (genvar e = 0; e <= WINDOW_DEPTH; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(insert),
      .test_enable(test_mode),
      .gclk(entry_clock[e])
    );

    logic [41:0] entry_q;

    if (e == 0) begin : g_newest
      always_ff @(posedge entry_clock[e]) begin
        entry_q <= single;
      end
    end else begin : g_older
      always_ff @(posedge entry_clock[e]) begin
        entry_q <= entry[e - 1];
      end
    end

    assign entry[e] = entry_q;
  end

  // store the pair
  pair_fifo u_pair_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clear(window_clear),
    .push(pair_pending & ~window_clear),
    .push_data(pair),
    .pop(pair_pop),
    .head_valid(pair_valid),
    .head_data(pair_data),
    .full(pair_full),
    .count(pair_count)
  );

  // Hold the merge while the pair FIFO lacks room for a pair from every
  // single in flight: the pair being assembled, the single in the compare
  // stage, the one in the merge output register, the one in the merge's
  // select stage and the one that the merge may pick in this cycle.
  assign pair_free = 4'd8 - pair_count;
  assign in_flight = 3'(pair_pending) + 3'(single_valid) + 3'(fwd_valid) + 3'(fwd_pending) + 3'(forward_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_ready <= 1'b0;
    end else begin
      forward_ready <= pair_free > {1'd0, in_flight};
    end
  end

  assign pair_push_drop = pair_pending & ~window_clear & pair_full;

  // report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_forwarded <= 1'b0;
      st_pair <= 1'b0;
      st_multiple <= 1'b0;
      st_overflow <= 1'b0;
      st_pair_drop <= 1'b0;
    end else begin
      st_forwarded <= insert;
      st_pair <= insert & any_match;
      st_multiple <= insert & multiple;
      st_overflow <= insert & live[LAST] & ~retire[LAST];
      st_pair_drop <= pair_push_drop;
    end
  end


endmodule
