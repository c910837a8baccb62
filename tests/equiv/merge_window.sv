// Merge and coincidence window

module merge_window (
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
  input  logic        guard_open,
  input  logic [15:0] guard_end,
  input  logic        guard_recent,
  input  logic [15:0] cycle_count,
  input  logic        flush,
  input  logic [15:0] window_w,
  input  logic [15:0] retention_r,
  input  logic [12:0] win_idle,
  input  logic        clear,
  output logic        pair_valid,
  output logic [87:0] pair_data,
  input  logic        pair_pop,
  output logic        st_late,
  output logic        st_epoch_drop,
  output logic [3:0]  st_taken,
  output logic        empty,
  output logic        st_forwarded,
  output logic        st_pair,
  output logic        st_multiple,
  output logic        st_overflow,
  output logic        st_pair_drop
);

  logic        forward_ready;
  logic        fwd_pending;
  logic        fwd_valid;
  logic [41:0] fwd_single;
  logic        fwd_late;
  logic        fwd_epoch;

  // connect them as the chip top does
  merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sg_valid(sg_valid),
    .sg_data0(sg_data0),
    .sg_data1(sg_data1),
    .sg_data2(sg_data2),
    .sg_data3(sg_data3),
    .sg_credit(sg_credit),
    .lane_enable(lane_enable),
    .holdoff(holdoff),
    .epoch(epoch),
    .new_epoch(clear),
    .guard_open(guard_open),
    .guard_end(guard_end),
    .guard_recent(guard_recent),
    .cycle_count(cycle_count),
    .flush(flush),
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

  coinc_window u_coinc_window (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .fwd_pending(fwd_pending),
    .fwd_valid(fwd_valid),
    .fwd_single(fwd_single),
    .fwd_late(fwd_late),
    .fwd_epoch(fwd_epoch),
    .window_w(window_w),
    .retention_r(retention_r),
    .win_idle(win_idle),
    .clear(clear),
    .flush(flush),
    .forward_ready(forward_ready),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .pair_pop(pair_pop),
    .st_forwarded(st_forwarded),
    .st_pair(st_pair),
    .st_multiple(st_multiple),
    .st_overflow(st_overflow),
    .st_pair_drop(st_pair_drop)
  );

endmodule
