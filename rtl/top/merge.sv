// Four-lane time-order merge

module merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [3:0]  sg_valid,
  input  logic [57:0] sg_data0,
  input  logic [57:0] sg_data1,
  input  logic [57:0] sg_data2,
  input  logic [57:0] sg_data3,
  output logic [3:0]  sg_credit,
  input  logic [3:0]  lane_enable,
  input  logic [11:0] holdoff,
  input  logic        epoch,
  input  logic        new_epoch,
  input  logic        guard_open,
  input  logic [15:0] guard_end,
  input  logic        guard_recent,
  input  logic [15:0] cycle_count,
  input  logic        flush,
  input  logic        forward_ready,
  output logic        fwd_pending,
  output logic        fwd_valid,
  output logic [41:0] fwd_single,
  output logic        fwd_late,
  output logic        fwd_epoch,
  output logic        st_late,
  output logic        st_epoch_drop,
  output logic [3:0]  st_taken,
  output logic        empty
);

  // A last single older than this many idle cycles is forgotten, so that a
  // long pause, in which the timestamps may wrap, flags no late single.
  localparam logic [11:0] LAST_EXPIRY = 12'd4095;

  logic [57:0] push_data [4];
  logic [3:0]  head_valid;
  logic [57:0] head [4];
  logic [1:0]  head_index [4];
  logic [41:0] select_single [4];
  logic [19:0] head_time [4];
  logic [15:0] head_age [4];

  logic [3:0]  stale;
  logic [3:0]  candidate;
  logic [3:0]  older [4];
  logic [3:0]  oldest;
  logic [3:0]  stale_pick;
  logic [3:0]  aged;
  logic        complete;
  logic        forward;
  logic [3:0]  pop;

  logic [1:0]  oldest_index;
  logic        pick_valid;
  logic [3:0]  pick_lane;
  logic [1:0]  pick_index;
  logic        pick_epoch;
  logic [41:0] picked_single;
  logic        picked_late;

  logic [19:0] last_time;
  logic        last_valid;
  logic [11:0] last_age;

  // sign of a - b, or of a - b - 1 when at_most is set
  function automatic logic difference_sign(input logic [19:0] a, input logic [19:0] b, input logic at_most);
    return $signed(a - b - 20'(at_most)) < 20'sd0;
  endfunction

  function automatic logic entered_before(input logic [15:0] stamp, input logic [15:0] mark);
    return $signed(stamp - mark) < 16'sd0;
  endfunction

  assign push_data[0] = sg_data0;
  assign push_data[1] = sg_data1;
  assign push_data[2] = sg_data2;
  assign push_data[3] = sg_data3;

  // input FIFOs
  for (genvar k = 0; k < 4; k++) begin : g_lane
    merge_fifo u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .flush(flush),
      .push(sg_valid[k]),
      .push_data(push_data[k]),
      .pop(pop[k]),
      .head_valid(head_valid[k]),
      .head_data(head[k]),
      .head_index(head_index[k]),
      .select_index(pick_index),
      .select_single(select_single[k])
    );

    assign head_time[k] = head[k][41:22];
    assign head_age[k] = cycle_count - head[k][57:42];
    assign aged[k] = head_age[k] >= {4'd0, holdoff};

    // drop heads that entered before the latest guard time ended
    assign stale[k] = head_valid[k] & (guard_open | (guard_recent & entered_before(head[k][57:42], guard_end)));
    assign candidate[k] = head_valid[k] & ~stale[k];
  end

  // Compare every pair of heads once. The sign of a - b - 1 makes the lower
  // lane the older one between equal timestamps.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      older[i] = 4'b0000;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        older[i][j] = difference_sign(head_time[i], head_time[j], 1'b1);
        older[j][i] = ~older[i][j];
      end
    end
  end

  // pick the oldest candidate
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      oldest[k] = candidate[k];
      for (int j = 0; j < 4; j++) begin
        if (j != k) begin
          oldest[k] = oldest[k] & (~candidate[j] | older[k][j]);
        end
      end
    end
  end

  // Forward when every enabled lane shows a head or the oldest has waited
  // out the hold-off. A disabled lane still drains, in time order with the
  // rest, but is not waited for.
  assign complete = &(candidate | ~lane_enable);
  assign forward = forward_ready & (|oldest) & (complete | (|(oldest & aged)));

  // Drop one old-epoch head a cycle, lowest lane first, so that the drop
  // counter sees every single.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stale_pick[k] = stale[k];
      for (int j = 0; j < k; j++) begin
        stale_pick[k] = stale_pick[k] & ~stale[j];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pop[k] = stale_pick[k] | (forward & oldest[k]);
    end
  end

  // register the picked lane and its entry
  always_comb begin
    oldest_index = 2'd0;
    for (int k = 0; k < 4; k++) begin
      oldest_index = oldest_index | ({2{oldest[k]}} & head_index[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (flush) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= forward;
    end
  end

  // Load the pick in every cycle, so that the forward decision stays off
  // these registers. Only pick_valid says whether a single was taken.
  always_ff @(posedge clk) begin
    pick_lane <= oldest;
    pick_index <= oldest_index;
    pick_epoch <= epoch;
  end

  // select the picked single and compare it with the last one forwarded
  always_comb begin
    picked_single = 42'd0;
    for (int k = 0; k < 4; k++) begin
      picked_single = picked_single | ({42{pick_lane[k]}} & select_single[k]);
    end
  end

  assign picked_late = last_valid & difference_sign(picked_single[41:22], last_time, 1'b0);

  // register the forwarded single
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      fwd_late <= 1'b0;
      fwd_epoch <= 1'b0;
    end else if (flush) begin
      fwd_valid <= 1'b0;
      fwd_late <= 1'b0;
    end else begin
      fwd_valid <= pick_valid;
      if (pick_valid) begin
        fwd_late <= picked_late;
        fwd_epoch <= pick_epoch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      fwd_single <= picked_single;
    end
  end

  // Remember the last single forwarded. A new epoch forgets it, also one
  // picked in the cycle of the edge, which was picked in the old epoch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_age <= 12'd0;
    end else if (flush | new_epoch) begin
      last_valid <= 1'b0;
      last_age <= 12'd0;
    end else if (pick_valid) begin
      last_valid <= 1'b1;
      last_age <= 12'd0;
    end else if (last_age == LAST_EXPIRY) begin
      last_valid <= 1'b0;
    end else begin
      last_age <= last_age + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      last_time <= picked_single[41:22];
    end
  end

  // return credits and report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sg_credit <= 4'b0000;
      st_taken <= 4'b0000;
      st_epoch_drop <= 1'b0;
      st_late <= 1'b0;
    end else begin
      sg_credit <= pop;
      st_taken <= pop;
      st_epoch_drop <= |stale_pick;
      st_late <= pick_valid & picked_late;
    end
  end

  assign fwd_pending = pick_valid;
  assign empty = ~(|head_valid) & ~pick_valid & ~fwd_valid;

endmodule
