// Reset, sync and time base

module reset_ctrl (
  input  logic        clk,
  input  logic        rst_n_pad,
  input  logic        sync_pad,
  input  logic        test_mode,
  input  logic [11:0] sync_guard,
  output logic        rst_n,
  output logic        sync_pulse,
  output logic        epoch,
  output logic        guard_open,
  output logic [15:0] guard_end,
  output logic        guard_recent,
  output logic [15:0] cycle_count
);

  logic        sync_level;
  logic        sync_last;
  logic        sync_edge;
  logic [11:0] guard_count;
  logic [11:0] guard_next;
  logic        epoch_next;
  logic [15:0] guard_elapsed;
  logic        guard_active;
  logic        guard_clock;
  logic [4:0]  cycle_count_low;
  logic [10:0] cycle_count_high;
  logic        cycle_carry;
  logic        cycle_high_clock;

  // synchronize the chip reset
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n_pad),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // synchronize sync, resetting high so that a level held through reset is no edge
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_sync_bit (
    .clk(clk),
    .rst_n(rst_n),
    .d(sync_pad),
    .q(sync_level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_last <= 1'b1;
    end else begin
      sync_last <= sync_level;
    end
  end

  assign sync_edge = sync_level & ~sync_last;

  // next epoch and guard time
  assign epoch_next = epoch ^ sync_edge;

  always_comb begin
    if (sync_edge) begin
      guard_next = sync_guard;
    end else if (guard_count != 12'd0) begin
      guard_next = guard_count - 12'd1;
    end else begin
      guard_next = 12'd0;
    end
  end

  // register the epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_pulse <= 1'b0;
      epoch <= 1'b0;
    end else begin
      sync_pulse <= sync_edge;
      epoch <= epoch_next;
    end
  end

  // Keep the first cycle after the latest edge and its guard time. A single
  // that entered the core before it is old. The mark is dropped 32,767
  // cycles later, before its signed 16-bit compare with an arrival stamp
  // could wrap, since no single stays in the core that long.
  assign guard_elapsed = cycle_count - guard_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_end <= 16'd0;
      guard_recent <= 1'b0;
    end else if (sync_edge | guard_open) begin
      guard_end <= cycle_count + 16'd1;
      guard_recent <= 1'b1;
    end else if (guard_elapsed == 16'h7FFF) begin
      guard_recent <= 1'b0;
    end
  end

  // clock the guard count only while it runs
  assign guard_open = guard_count != 12'd0;
  assign guard_active = sync_edge | guard_open;

  clock_gate u_guard_gate (
    .clk(clk),
    .enable(guard_active),
    .test_enable(test_mode),
    .gclk(guard_clock)
  );

  always_ff @(posedge guard_clock or negedge rst_n) begin
    if (!rst_n) begin
      guard_count <= 12'd0;
    end else begin
      guard_count <= guard_next;
    end
  end

  // count core cycles, the upper bits on a carry out of the lower ones
  assign cycle_carry = &cycle_count_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count_low <= 5'd0;
    end else begin
      cycle_count_low <= cycle_count_low + 5'd1;
    end
  end

  clock_gate u_cycle_high_gate (
    .clk(clk),
    .enable(cycle_carry),
    .test_enable(test_mode),
    .gclk(cycle_high_clock)
  );

  always_ff @(posedge cycle_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count_high <= 11'd0;
    end else begin
      cycle_count_high <= cycle_count_high + 11'd1;
    end
  end

  assign cycle_count = {cycle_count_high, cycle_count_low};

endmodule
