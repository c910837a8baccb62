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
  output logic        epoch_tag,
  output logic [15:0] cycle_count
);

  logic        sync_level;
  logic        sync_last;
  logic        sync_edge;
  logic [11:0] guard_count;
  logic [11:0] guard_next;
  logic        epoch_next;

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

  // register epoch, tag and guard together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_pulse <= 1'b0;
      epoch <= 1'b0;
      epoch_tag <= 1'b0;
      guard_count <= 12'd0;
    end else begin
      sync_pulse <= sync_edge;
      epoch <= epoch_next;
      epoch_tag <= (guard_next != 12'd0) ? ~epoch_next : epoch_next;
      guard_count <= guard_next;
    end
  end

  // count core cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

endmodule
