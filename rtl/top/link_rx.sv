// Link receiver

module link_rx (
  input  logic        link_clk,
  input  logic        link_frame,
  input  logic [7:0]  link_data,
  input  logic        link_rst_n_async,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        soft_reset,
  input  logic [15:0] cycle_count,
  output logic        ev_valid,
  output logic [79:0] ev_data,
  output logic [15:0] ev_stamp,
  output logic        frame_error
);

  logic        link_clock;
  logic        link_reset_source_n;
  logic        link_rst_n;
  logic        enable_link;

  logic        frame_in;
  logic [7:0]  data_in;

  logic        in_frame;
  logic [3:0]  byte_index;
  logic        frame_start;
  logic        frame_byte;
  logic        frame_done;
  logic        framing_error;
  logic [9:0]  byte_write;
  logic [79:0] holding [2];
  logic        event_toggle;

  logic [1:0]  errors_pending;
  logic [1:0]  error_spacing;
  logic        error_send;
  logic        error_toggle;

  logic        event_toggle_sync;
  logic        error_toggle_sync;
  logic        event_seen;
  logic        error_seen;
  logic        event_arrived;
  logic        capture_clock;

  // select the link clock, clk in test mode
  clock_mux u_link_clock_mux (
    .clk_func(link_clk),
    .clk_test(clk),
    .select_test(test_mode),
    .clk_out(link_clock)
  );

  // Assert the link-domain reset asynchronously from the chip reset or the
  // soft reset. In test mode only the chip reset acts, so no scan flop drives
  // an asynchronous reset.
  assign link_reset_source_n = link_rst_n_async & (~soft_reset | test_mode);

  reset_sync u_link_reset_sync (
    .clk(link_clock),
    .rst_n(link_reset_source_n),
    .test_mode(test_mode),
    .rst_n_out(link_rst_n)
  );

  // synchronize the enable into the link domain
  sync_bit u_enable_sync (
    .clk(link_clock),
    .rst_n(link_rst_n),
    .d(enable),
    .q(enable_link)
  );

  // capture the pads
  always_ff @(posedge link_clock or negedge link_rst_n) begin
    if (!link_rst_n) begin
      frame_in <= 1'b0;
    end else begin
      frame_in <= link_frame;
    end
  end

  always_ff @(posedge link_clock) begin
    data_in <= link_data;
  end

  // decode the byte
  assign frame_start = enable_link & frame_in;
  assign frame_byte = enable_link & in_frame & ~frame_in;
  assign frame_done = frame_byte & (byte_index == 4'd9);
  assign framing_error = enable_link & in_frame & frame_in;

  always_ff @(posedge link_clock or negedge link_rst_n) begin
    if (!link_rst_n) begin
      in_frame <= 1'b0;
      byte_index <= 4'd0;
      event_toggle <= 1'b0;
    end else begin
      if (frame_start) begin
        in_frame <= 1'b1;
        byte_index <= 4'd1;
      end else if (frame_done) begin
        in_frame <= 1'b0;
        byte_index <= 4'd0;
      end else if (frame_byte) begin
        byte_index <= byte_index + 4'd1;
      end else if (!enable_link) begin
        in_frame <= 1'b0;
        byte_index <= 4'd0;
      end
      if (frame_done) begin
        event_toggle <= ~event_toggle;
      end
    end
  end

  // Write each byte straight into the holding register that the toggle
  // selects, through a clock gate for each byte. A dropped partial frame is
  // overwritten by the next frame, and the other register stays untouched
  // while the core reads it.
  always_comb begin
    byte_write[0] = frame_start;
    for (int k = 1; k < 10; k++) begin
      byte_write[k] = frame_byte & (byte_index == 4'(k));
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_holding
    for (genvar k = 0; k < 10; k++) begin : g_byte
      logic byte_clock;
      logic [7:0] byte_q;

      clock_gate u_byte_gate (
        .clk(link_clock),
        .enable(byte_write[k] && (event_toggle == 1'(h))),
        .test_enable(test_mode),
        .gclk(byte_clock)
      );

      always_ff @(posedge byte_clock) begin
        byte_q <= data_in;
      end

      assign holding[h][79 - 8 * k -: 8] = byte_q;
    end
  end

  // Space framing-error toggles four link cycles apart so that the core
  // clock sees each one. Up to three errors wait, and a longer run of
  // errors on consecutive bytes is counted short.
  assign error_send = (errors_pending != 2'd0) & (error_spacing == 2'd0);

  always_ff @(posedge link_clock or negedge link_rst_n) begin
    if (!link_rst_n) begin
      errors_pending <= 2'd0;
      error_spacing <= 2'd0;
      error_toggle <= 1'b0;
    end else begin
      if (framing_error && !error_send && errors_pending != 2'd3) begin
        errors_pending <= errors_pending + 2'd1;
      end else if (!framing_error && error_send) begin
        errors_pending <= errors_pending - 2'd1;
      end
      if (error_send) begin
        error_spacing <= 2'd3;
        error_toggle <= ~error_toggle;
      end else if (error_spacing != 2'd0) begin
        error_spacing <= error_spacing - 2'd1;
      end
    end
  end

  // synchronize both toggles into the core clock
  sync_bit u_event_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(event_toggle),
    .q(event_toggle_sync)
  );

  sync_bit u_error_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(error_toggle),
    .q(error_toggle_sync)
  );

  // detect a new event and a framing error
  assign event_arrived = (event_toggle_sync != event_seen) & ~soft_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen <= 1'b0;
      error_seen <= 1'b0;
      ev_valid <= 1'b0;
      frame_error <= 1'b0;
    end else if (soft_reset) begin
      event_seen <= 1'b0;
      error_seen <= 1'b0;
      ev_valid <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      event_seen <= event_toggle_sync;
      error_seen <= error_toggle_sync;
      ev_valid <= event_arrived;
      frame_error <= error_toggle_sync != error_seen;
    end
  end

  // capture the held event only after its toggle has arrived
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(event_arrived),
    .test_enable(test_mode),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    ev_data <= holding[event_seen];
    ev_stamp <= cycle_count;
  end

endmodule
