// Event lane body

  localparam int MAP_WIDTH = 16 << (2 * GRID_BITS - 10);

  logic        event_valid;
  logic [79:0] event_data;
  logic [15:0] event_stamp;
  logic        event_epoch;
  logic        credit_return;
  logic        enable;
  logic [1:0]  module_number;
  logic [9:0]  energy_low;
  logic [9:0]  energy_high;
  logic        accept;
  logic        config_change;
  logic        clk_event;
  logic        clk_config;

  logic        bist_active_entry;
  logic        bist_active_late;
  logic        bist_en_entry;
  logic [9:0]  bist_addr_entry;
  logic        bist_wen_entry;
  logic        bist_ren_entry;
  logic        bist_data_entry;
  logic        bist_expect_entry;
  logic        bist_clear_entry;
  logic        bist_change;
  logic        bist_changed;
  logic        clk_bist;
  logic        memory_block;

  logic        valid_s4;
  logic [GRID_BITS-1:0] x_s4;
  logic [GRID_BITS-1:0] y_s4;
  logic [5:0]  ratio_s4;
  logic [14:0] total_s4;
  logic [19:0] time_s4;
  logic [15:0] stamp_s4;
  logic        epoch_s4;

  logic        valid_s8;
  logic [5:0]  ratio_s8;
  logic [14:0] total_s8;
  logic [19:0] time_s8;
  logic [15:0] stamp_s8;
  logic        epoch_s8;
  logic [7:0]  index_s8;
  logic [MAP_WIDTH-1:0] map_word;
  logic [47:0] cal_word;

  logic        valid_s11;
  logic [58:0] word_s11;

  logic        access_request;
  logic        access_select;
  logic        access_write;
  logic [2*GRID_BITS-1:0] access_addr;
  logic [47:0] access_wdata;
  logic        access_grant;

  logic        map_reject;
  logic        energy_reject;
  logic        buffer_drop;
  logic        position_busy;
  logic        lookup_busy;
  logic        correct_busy;
  logic        singles_busy;
  logic        memory_busy;

  // Event input register
  clock_gate u_gate_event (
    .clk(clk),
    .enable(ev_valid),
    .test_enable(test_mode),
    .gclk(clk_event)
  );

  always_ff @(posedge clk_event) begin
    event_data <= ev_data;
    event_stamp <= ev_stamp;
    event_epoch <= ev_epoch;
  end

  // Control input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      event_valid <= ev_valid;
      credit_return <= sg_credit;
    end
  end

  // Settings registers, clocked when a setting differs from its copy
  assign config_change = {cfg_enable, cfg_module, cfg_e_low, cfg_e_high} != {enable, module_number, energy_low, energy_high};

  clock_gate u_gate_config (
    .clk(clk),
    .enable(config_change),
    .test_enable(test_mode),
    .gclk(clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      module_number <= 2'd0;
      energy_low <= 10'd0;
      energy_high <= 10'd0;
    end else begin
      enable <= cfg_enable;
      module_number <= cfg_module;
      energy_low <= cfg_e_low;
      energy_high <= cfg_e_high;
    end
  end

  // A disabled lane ignores events but still sends what it holds
  assign accept = event_valid & enable;

  // BIST input registers, clocked when an input differs from its copy
  assign bist_change = {bist_active, bist_en, bist_addr, bist_wen, bist_ren, bist_data, bist_expect, bist_clear}
                       != {bist_active_entry, bist_en_entry, bist_addr_entry, bist_wen_entry, bist_ren_entry, bist_data_entry, bist_expect_entry, bist_clear_entry};

  clock_gate u_gate_bist (
    .clk(clk),
    .enable(bist_change),
    .test_enable(test_mode),
    .gclk(clk_bist)
  );

  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      bist_active_entry <= 1'b0;
      bist_en_entry <= 1'b0;
      bist_addr_entry <= 10'd0;
      bist_wen_entry <= 1'b0;
      bist_ren_entry <= 1'b0;
      bist_data_entry <= 1'b0;
      bist_expect_entry <= 1'b0;
      bist_clear_entry <= 1'b0;
    end else begin
      bist_active_entry <= bist_active;
      bist_en_entry <= bist_en;
      bist_addr_entry <= bist_addr;
      bist_wen_entry <= bist_wen;
      bist_ren_entry <= bist_ren;
      bist_data_entry <= bist_data;
      bist_expect_entry <= bist_expect;
      bist_clear_entry <= bist_clear;
    end
  end

  // Mark a change of the copies, after which the drive flops of the BIST ports follow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active_late <= 1'b0;
      bist_changed <= 1'b0;
    end else begin
      bist_active_late <= bist_active_entry;
      bist_changed <= bist_change;
    end
  end

  // The BIST enable pins lag bist_en by two cycles, so the block is held one cycle longer
  assign memory_block = bist_active_entry | bist_active_late;

  // Cycles 1 to 4: sums and dividers
  lane_position #(
    .GRID_BITS(GRID_BITS)
  ) u_position (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .accept(accept),
    .event_data(event_data),
    .event_stamp(event_stamp),
    .event_epoch(event_epoch),
    .valid_s4(valid_s4),
    .x_s4(x_s4),
    .y_s4(y_s4),
    .ratio_s4(ratio_s4),
    .total_s4(total_s4),
    .time_s4(time_s4),
    .stamp_s4(stamp_s4),
    .epoch_s4(epoch_s4),
    .busy(position_busy)
  );

  // Cycles 5 to 8: crystal map and calibration
  lane_lookup #(
    .GRID_BITS(GRID_BITS)
  ) u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .memory_block(memory_block),
    .valid_s4(valid_s4),
    .x_s4(x_s4),
    .y_s4(y_s4),
    .ratio_s4(ratio_s4),
    .total_s4(total_s4),
    .time_s4(time_s4),
    .stamp_s4(stamp_s4),
    .epoch_s4(epoch_s4),
    .access_request(access_request),
    .access_select(access_select),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_grant(access_grant),
    .bist_changed(bist_changed),
    .bist_en(bist_en_entry),
    .bist_addr(bist_addr_entry),
    .bist_wen(bist_wen_entry),
    .bist_ren(bist_ren_entry),
    .bist_data(bist_data_entry),
    .bist_expect(bist_expect_entry),
    .bist_clear(bist_clear_entry),
    .map_word(map_word),
    .cal_word(cal_word),
    .valid_s8(valid_s8),
    .ratio_s8(ratio_s8),
    .total_s8(total_s8),
    .time_s8(time_s8),
    .stamp_s8(stamp_s8),
    .epoch_s8(epoch_s8),
    .index_s8(index_s8),
    .map_reject(map_reject),
    .map_fail(bist_fail[0]),
    .cal_fail(bist_fail[1]),
    .busy(lookup_busy)
  );

  // Cycles 9 to 11: corrections and energy window
  lane_correct u_correct (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .valid_s8(valid_s8),
    .ratio_s8(ratio_s8),
    .total_s8(total_s8),
    .time_s8(time_s8),
    .stamp_s8(stamp_s8),
    .epoch_s8(epoch_s8),
    .index_s8(index_s8),
    .cal_word(cal_word),
    .module_number(module_number),
    .energy_low(energy_low),
    .energy_high(energy_high),
    .valid_s11(valid_s11),
    .word_s11(word_s11),
    .energy_reject(energy_reject),
    .busy(correct_busy)
  );

  // Cycles 12 and 13: singles buffer, output register and credits
  lane_singles u_singles (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .memory_block(memory_block),
    .valid_s11(valid_s11),
    .word_s11(word_s11),
    .credit_return(credit_return),
    .sg_valid(sg_valid),
    .sg_data(sg_data),
    .buffer_drop(buffer_drop),
    .bist_changed(bist_changed),
    .bist_en(bist_en_entry),
    .bist_addr(bist_addr_entry),
    .bist_wen(bist_wen_entry),
    .bist_ren(bist_ren_entry),
    .bist_data(bist_data_entry),
    .bist_expect(bist_expect_entry),
    .bist_clear(bist_clear_entry),
    .buffer_fail(bist_fail[2]),
    .busy(singles_busy)
  );

  // Memory access from SPI
  lane_memory_port #(
    .GRID_BITS(GRID_BITS)
  ) u_memory_port (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mem_req(mem_req),
    .mem_write(mem_write),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack),
    .mem_rdata(mem_rdata),
    .access_request(access_request),
    .access_select(access_select),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_grant(access_grant),
    .map_word(map_word),
    .cal_word(cal_word),
    .busy(memory_busy)
  );

  // Status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_event <= 1'b0;
      st_map_reject <= 1'b0;
      st_energy_reject <= 1'b0;
      st_buffer_drop <= 1'b0;
      st_busy <= 1'b0;
    end else begin
      st_event <= accept;
      st_map_reject <= map_reject;
      st_energy_reject <= energy_reject;
      st_buffer_drop <= buffer_drop;
      st_busy <= accept | position_busy | lookup_busy | correct_busy | singles_busy | memory_busy;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = 2'b00;
