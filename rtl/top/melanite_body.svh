// Chip top body

  // pad side
  logic        core_clk;
  logic        rst_n_core_pad;
  logic        sync_core;
  logic        link_clk_core [4];
  logic        link_frame_core [4];
  logic [7:0]  link_data_core [4];
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        irq_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        out_clk_core;
  logic        out_frame_core;
  logic [15:0] out_data_core;

  // resets and time base
  logic        core_rst_n;
  logic        sync_pulse;
  logic        epoch;
  logic        guard_open;
  logic [15:0] guard_end;
  logic        guard_recent;
  logic [15:0] cycle_count;

  // register access
  logic        reg_write;
  logic [15:0] reg_write_addr;
  logic [31:0] reg_wdata;
  logic        reg_read;
  logic [15:0] reg_read_addr;
  logic [31:0] reg_rdata;

  // settings
  logic [3:0]  lane_enable;
  logic [3:0]  lane_ctrl;
  logic [3:0]  link_enable;
  logic [3:0]  link_soft_reset;
  logic [9:0]  e_low;
  logic [9:0]  e_high;
  logic [15:0] window_w;
  logic [15:0] retention_r;
  logic [11:0] holdoff;
  logic [11:0] sync_guard;
  logic [12:0] win_idle;

  // lane memory access
  logic [3:0]  mem_req;
  logic        mem_write;
  logic        mem_sel;
  logic [2*GRID_BITS-1:0] mem_addr;
  logic [47:0] mem_wdata;
  logic [3:0]  mem_ack;
  logic [47:0] mem_rdata [4];
  logic        mem_busy;

  // BIST
  logic        bist_start;
  logic        bist_active;
  logic        bist_en;
  logic [9:0]  bist_addr;
  logic        bist_wen;
  logic        bist_ren;
  logic        bist_data;
  logic        bist_expect;
  logic        bist_clear;
  logic [11:0] bist_fail;
  logic        bist_running;
  logic        bist_done;
  logic        bist_refused;
  logic        bist_pass;
  logic [11:0] bist_result;
  logic [15:0] bist_cycles;
  logic        bist_done_pulse;
  logic        bist_refused_pulse;
  logic        flush;

  // events into the lanes
  logic [3:0]  ev_valid;
  logic [79:0] ev_data [4];
  logic [15:0] ev_stamp [4];
  logic [3:0]  link_frame_error;

  // singles out of the lanes
  logic [3:0]  sg_valid;
  logic [58:0] sg_data [4];
  logic [3:0]  sg_credit;

  // lane status
  logic [3:0]  lane_event;
  logic [3:0]  lane_map_reject;
  logic [3:0]  lane_energy_reject;
  logic [3:0]  lane_buffer_drop;
  logic [3:0]  lane_busy;
  logic [3:0]  lane_taken;

  // merge, window and output link
  logic        forward_ready;
  logic        fwd_pending;
  logic        fwd_valid;
  logic [41:0] fwd_single;
  logic        fwd_late;
  logic        fwd_epoch;
  logic        merge_late;
  logic        merge_epoch_drop;
  logic        merge_empty;
  logic        pair_valid;
  logic [87:0] pair_data;
  logic        pair_pop;
  logic        window_forwarded;
  logic        window_pair;
  logic        window_multiple;
  logic        window_overflow;
  logic        pair_drop;
  logic        pair_sent;
  logic        out_frame_q;
  logic [15:0] out_data_q;

  // test
  logic        scan_enable;
  logic [1:0]  lane_scan_in [4];
  logic [7:0]  lane_scan_out;

  // connect the pads
  pad_ring u_pad_ring (
    .clk(clk),
    .rst_n(rst_n),
    .sync(sync),
    .link0_clk(link0_clk),
    .link0_frame(link0_frame),
    .link0_data(link0_data),
    .link1_clk(link1_clk),
    .link1_frame(link1_frame),
    .link1_data(link1_data),
    .link2_clk(link2_clk),
    .link2_frame(link2_frame),
    .link2_data(link2_data),
    .link3_clk(link3_clk),
    .link3_frame(link3_frame),
    .link3_data(link3_data),
    .out_clk(out_clk),
    .out_frame(out_frame),
    .out_data(out_data),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_in(core_clk),
    .rst_n_in(rst_n_core_pad),
    .sync_in(sync_core),
    .link0_clk_in(link_clk_core[0]),
    .link0_frame_in(link_frame_core[0]),
    .link0_data_in(link_data_core[0]),
    .link1_clk_in(link_clk_core[1]),
    .link1_frame_in(link_frame_core[1]),
    .link1_data_in(link_data_core[1]),
    .link2_clk_in(link_clk_core[2]),
    .link2_frame_in(link_frame_core[2]),
    .link2_data_in(link_data_core[2]),
    .link3_clk_in(link_clk_core[3]),
    .link3_frame_in(link_frame_core[3]),
    .link3_data_in(link_data_core[3]),
    .out_clk_out(out_clk_core),
    .out_frame_out(out_frame_core),
    .out_data_out(out_data_core),
    .spi_sclk_in(spi_sclk_core),
    .spi_cs_n_in(spi_cs_n_core),
    .spi_mosi_in(spi_mosi_core),
    .spi_miso_out(spi_miso_core),
    .irq_out(irq_core),
    .test_mode_in(test_mode_core),
    .scan_en_in(scan_en_core)
  );

  // synchronize reset and sync
  reset_ctrl u_reset_ctrl (
    .clk(core_clk),
    .rst_n_pad(rst_n_core_pad),
    .sync_pad(sync_core),
    .test_mode(test_mode_core),
    .sync_guard(sync_guard),
    .rst_n(core_rst_n),
    .sync_pulse(sync_pulse),
    .epoch(epoch),
    .guard_open(guard_open),
    .guard_end(guard_end),
    .guard_recent(guard_recent),
    .cycle_count(cycle_count)
  );

  // receive register accesses
  spi_slave u_spi_slave (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode_core),
    .spi_sclk(spi_sclk_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .reg_write(reg_write),
    .reg_write_addr(reg_write_addr),
    .reg_wdata(reg_wdata),
    .reg_read(reg_read),
    .reg_read_addr(reg_read_addr),
    .reg_rdata(reg_rdata)
  );

  // hold settings, counters and interrupt status
  reg_block #(
    .GRID_BITS(GRID_BITS),
    .REVISION(REVISION)
  ) u_reg_block (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode_core),
    .reg_write(reg_write),
    .reg_write_addr(reg_write_addr),
    .reg_wdata(reg_wdata),
    .reg_read(reg_read),
    .reg_read_addr(reg_read_addr),
    .reg_rdata(reg_rdata),
    .lane_enable(lane_enable),
    .lane_ctrl(lane_ctrl),
    .link_enable(link_enable),
    .link_soft_reset(link_soft_reset),
    .e_low(e_low),
    .e_high(e_high),
    .window_w(window_w),
    .retention_r(retention_r),
    .holdoff(holdoff),
    .sync_guard(sync_guard),
    .win_idle(win_idle),
    .epoch(epoch),
    .lane_busy(lane_busy),
    .merge_empty(merge_empty),
    .lane_event(lane_event),
    .lane_map_reject(lane_map_reject),
    .lane_energy_reject(lane_energy_reject),
    .lane_buffer_drop(lane_buffer_drop),
    .lane_taken(lane_taken),
    .link_frame_error(link_frame_error),
    .merge_late(merge_late),
    .merge_epoch_drop(merge_epoch_drop),
    .window_forwarded(window_forwarded),
    .window_pair(window_pair),
    .window_multiple(window_multiple),
    .window_overflow(window_overflow),
    .pair_drop(pair_drop),
    .pair_sent(pair_sent),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_refused(bist_refused),
    .bist_pass(bist_pass),
    .bist_fail(bist_result),
    .bist_cycles(bist_cycles),
    .bist_done_pulse(bist_done_pulse),
    .bist_refused_pulse(bist_refused_pulse),
    .mem_req(mem_req),
    .mem_write(mem_write),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack),
    .mem_rdata0(mem_rdata[0]),
    .mem_rdata1(mem_rdata[1]),
    .mem_rdata2(mem_rdata[2]),
    .mem_rdata3(mem_rdata[3]),
    .mem_busy(mem_busy),
    .irq(irq_core)
  );

  // run the memory BIST
  bist_ctrl u_bist_ctrl (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode_core),
    .start(bist_start),
    .lane_ctrl(lane_ctrl),
    .lane_busy(lane_busy),
    .merge_empty(merge_empty),
    .mem_busy(mem_busy),
    .bist_active(bist_active),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .running(bist_running),
    .done(bist_done),
    .refused(bist_refused),
    .pass(bist_pass),
    .fail(bist_result),
    .cycles(bist_cycles),
    .done_pulse(bist_done_pulse),
    .refused_pulse(bist_refused_pulse),
    .flush(flush)
  );

  // receive the links
  link_rx u_rx0 (
    .link_clk(link_clk_core[0]),
    .link_frame(link_frame_core[0]),
    .link_data(link_data_core[0]),
    .link_rst_n_async(rst_n_core_pad),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode_core),
    .enable(link_enable[0]),
    .soft_reset(link_soft_reset[0]),
    .cycle_count(cycle_count),
    .ev_valid(ev_valid[0]),
    .ev_data(ev_data[0]),
    .ev_stamp(ev_stamp[0]),
    .frame_error(link_frame_error[0])
  );

  link_rx u_rx1 (
    .link_clk(link_clk_core[1]),
    .link_frame(link_frame_core[1]),
    .link_data(link_data_core[1]),
    .link_rst_n_async(rst_n_core_pad),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode_core),
    .enable(link_enable[1]),
    .soft_reset(link_soft_reset[1]),
    .cycle_count(cycle_count),
    .ev_valid(ev_valid[1]),
    .ev_data(ev_data[1]),
    .ev_stamp(ev_stamp[1]),
    .frame_error(link_frame_error[1])
  );

  link_rx u_rx2 (
    .link_clk(link_clk_core[2]),
    .link_frame(link_frame_core[2]),
    .link_data(link_data_core[2]),
    .link_rst_n_async(rst_n_core_pad),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode_core),
    .enable(link_enable[2]),
    .soft_reset(link_soft_reset[2]),
    .cycle_count(cycle_count),
    .ev_valid(ev_valid[2]),
    .ev_data(ev_data[2]),
    .ev_stamp(ev_stamp[2]),
    .frame_error(link_frame_error[2])
  );

  link_rx u_rx3 (
    .link_clk(link_clk_core[3]),
    .link_frame(link_frame_core[3]),
    .link_data(link_data_core[3]),
    .link_rst_n_async(rst_n_core_pad),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode_core),
    .enable(link_enable[3]),
    .soft_reset(link_soft_reset[3]),
    .cycle_count(cycle_count),
    .ev_valid(ev_valid[3]),
    .ev_data(ev_data[3]),
    .ev_stamp(ev_stamp[3]),
    .frame_error(link_frame_error[3])
  );

  // process each module's events
  `MELANITE_LANE u_lane0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ev_valid(ev_valid[0]),
    .ev_data(ev_data[0]),
    .ev_stamp(ev_stamp[0]),
    .ev_epoch(1'b0),
    .sg_valid(sg_valid[0]),
    .sg_data(sg_data[0]),
    .sg_credit(sg_credit[0]),
    .cfg_enable(lane_enable[0]),
    .cfg_module(2'd0),
    .cfg_e_low(e_low),
    .cfg_e_high(e_high),
    .mem_req(mem_req[0]),
    .mem_write(mem_write),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack[0]),
    .mem_rdata(mem_rdata[0]),
    .bist_active(bist_active),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2:0]),
    .st_event(lane_event[0]),
    .st_map_reject(lane_map_reject[0]),
    .st_energy_reject(lane_energy_reject[0]),
    .st_buffer_drop(lane_buffer_drop[0]),
    .st_busy(lane_busy[0]),
    .test_mode(test_mode_core),
    .scan_en(scan_enable),
    .scan_in(lane_scan_in[0]),
    .scan_out(lane_scan_out[1:0])
  );

  `MELANITE_LANE u_lane1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ev_valid(ev_valid[1]),
    .ev_data(ev_data[1]),
    .ev_stamp(ev_stamp[1]),
    .ev_epoch(1'b0),
    .sg_valid(sg_valid[1]),
    .sg_data(sg_data[1]),
    .sg_credit(sg_credit[1]),
    .cfg_enable(lane_enable[1]),
    .cfg_module(2'd1),
    .cfg_e_low(e_low),
    .cfg_e_high(e_high),
    .mem_req(mem_req[1]),
    .mem_write(mem_write),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack[1]),
    .mem_rdata(mem_rdata[1]),
    .bist_active(bist_active),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5:3]),
    .st_event(lane_event[1]),
    .st_map_reject(lane_map_reject[1]),
    .st_energy_reject(lane_energy_reject[1]),
    .st_buffer_drop(lane_buffer_drop[1]),
    .st_busy(lane_busy[1]),
    .test_mode(test_mode_core),
    .scan_en(scan_enable),
    .scan_in(lane_scan_in[1]),
    .scan_out(lane_scan_out[3:2])
  );

  `MELANITE_LANE u_lane2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ev_valid(ev_valid[2]),
    .ev_data(ev_data[2]),
    .ev_stamp(ev_stamp[2]),
    .ev_epoch(1'b0),
    .sg_valid(sg_valid[2]),
    .sg_data(sg_data[2]),
    .sg_credit(sg_credit[2]),
    .cfg_enable(lane_enable[2]),
    .cfg_module(2'd2),
    .cfg_e_low(e_low),
    .cfg_e_high(e_high),
    .mem_req(mem_req[2]),
    .mem_write(mem_write),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack[2]),
    .mem_rdata(mem_rdata[2]),
    .bist_active(bist_active),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[8:6]),
    .st_event(lane_event[2]),
    .st_map_reject(lane_map_reject[2]),
    .st_energy_reject(lane_energy_reject[2]),
    .st_buffer_drop(lane_buffer_drop[2]),
    .st_busy(lane_busy[2]),
    .test_mode(test_mode_core),
    .scan_en(scan_enable),
    .scan_in(lane_scan_in[2]),
    .scan_out(lane_scan_out[5:4])
  );

  `MELANITE_LANE u_lane3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ev_valid(ev_valid[3]),
    .ev_data(ev_data[3]),
    .ev_stamp(ev_stamp[3]),
    .ev_epoch(1'b0),
    .sg_valid(sg_valid[3]),
    .sg_data(sg_data[3]),
    .sg_credit(sg_credit[3]),
    .cfg_enable(lane_enable[3]),
    .cfg_module(2'd3),
    .cfg_e_low(e_low),
    .cfg_e_high(e_high),
    .mem_req(mem_req[3]),
    .mem_write(mem_write),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack[3]),
    .mem_rdata(mem_rdata[3]),
    .bist_active(bist_active),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[11:9]),
    .st_event(lane_event[3]),
    .st_map_reject(lane_map_reject[3]),
    .st_energy_reject(lane_energy_reject[3]),
    .st_buffer_drop(lane_buffer_drop[3]),
    .st_busy(lane_busy[3]),
    .test_mode(test_mode_core),
    .scan_en(scan_enable),
    .scan_in(lane_scan_in[3]),
    .scan_out(lane_scan_out[7:6])
  );

  // merge the singles in time order
  merge u_merge (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode_core),
    .sg_valid(sg_valid),
    .sg_data0(sg_data[0][57:0]),
    .sg_data1(sg_data[1][57:0]),
    .sg_data2(sg_data[2][57:0]),
    .sg_data3(sg_data[3][57:0]),
    .sg_credit(sg_credit),
    .lane_enable(lane_enable),
    .holdoff(holdoff),
    .epoch(epoch),
    .new_epoch(sync_pulse),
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
    .st_late(merge_late),
    .st_epoch_drop(merge_epoch_drop),
    .st_taken(lane_taken),
    .empty(merge_empty)
  );

  // pair singles from opposing heads
  coinc_window u_coinc_window (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode_core),
    .fwd_pending(fwd_pending),
    .fwd_valid(fwd_valid),
    .fwd_single(fwd_single),
    .fwd_late(fwd_late),
    .fwd_epoch(fwd_epoch),
    .window_w(window_w),
    .retention_r(retention_r),
    .win_idle(win_idle),
    .clear(sync_pulse),
    .flush(flush),
    .forward_ready(forward_ready),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .pair_pop(pair_pop),
    .st_forwarded(window_forwarded),
    .st_pair(window_pair),
    .st_multiple(window_multiple),
    .st_overflow(window_overflow),
    .st_pair_drop(pair_drop)
  );

  // send the pairs
  out_link u_out_link (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .pair_pop(pair_pop),
    .clear(sync_pulse),
    .test_mode(test_mode_core),
    .scan_tail(lane_scan_out),
    .out_frame_q(out_frame_q),
    .out_data_q(out_data_q),
    .st_sent(pair_sent)
  );

  // forward the output clock
  clock_forward u_clock_forward (
    .clk(core_clk),
    .clk_out(out_clk_core)
  );

  // let scan enable act in test mode only
  assign scan_enable = scan_en_core & test_mode_core;

  // Gate the lanes' scan inputs with test mode. The link data pads that
  // carry them are timed against the link clocks, so the gate keeps those
  // pads off the lanes' scan flops in functional timing.
  for (genvar k = 0; k < 4; k++) begin : g_scan_in
    assign lane_scan_in[k] = link_data_core[k][1:0] & {2{test_mode_core}};
  end

  // drive the output pads straight from their flops
  assign out_data_core = out_data_q;
  assign out_frame_core = out_frame_q;
