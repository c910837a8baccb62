// Lane crystal map and calibration lookup

module lane_lookup #(
  parameter int GRID_BITS = 5,
  localparam int ENTRIES = 1 << (2 * GRID_BITS - 10),
  localparam int MAP_WIDTH = 16 * ENTRIES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        memory_block,
  input  logic        valid_s4,
  input  logic [GRID_BITS-1:0] x_s4,
  input  logic [GRID_BITS-1:0] y_s4,
  input  logic [5:0]  ratio_s4,
  input  logic [14:0] total_s4,
  input  logic [19:0] time_s4,
  input  logic [15:0] stamp_s4,
  input  logic        epoch_s4,
  input  logic        access_request,
  input  logic        access_select,
  input  logic        access_write,
  input  logic [2*GRID_BITS-1:0] access_addr,
  input  logic [47:0] access_wdata,
  output logic        access_grant,
  input  logic        bist_changed,
  input  logic        bist_en,
  input  logic [9:0]  bist_addr,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [MAP_WIDTH-1:0] map_word,
  output logic [47:0] cal_word,
  output logic        valid_s8,
  output logic [5:0]  ratio_s8,
  output logic [14:0] total_s8,
  output logic [19:0] time_s8,
  output logic [15:0] stamp_s8,
  output logic        epoch_s8,
  output logic [7:0]  index_s8,
  output logic        map_reject,
  output logic        map_fail,
  output logic        cal_fail,
  output logic        busy
);

  logic        valid_s5;
  logic        valid_s6;
  logic        valid_s7;
  logic [5:0]  ratio_s5;
  logic [14:0] total_s5;
  logic [19:0] time_s5;
  logic [15:0] stamp_s5;
  logic        epoch_s5;
  logic [5:0]  ratio_s6;
  logic [14:0] total_s6;
  logic [19:0] time_s6;
  logic [15:0] stamp_s6;
  logic        epoch_s6;
  logic [5:0]  ratio_s7;
  logic [14:0] total_s7;
  logic [19:0] time_s7;
  logic [15:0] stamp_s7;
  logic        epoch_s7;
  logic [7:0]  index_s7;

  logic        map_grant;
  logic        map_men;
  logic        map_wen;
  logic [9:0]  map_addr;
  logic [MAP_WIDTH-1:0] map_din;
  logic [MAP_WIDTH-1:0] map_mask;
  logic [MAP_WIDTH-1:0] map_dout;
  logic [15:0] map_entry;
  logic        map_read_returning;
  logic        map_bist_en;
  logic        map_bist_men;
  logic        map_bist_wen;
  logic        map_bist_ren;
  logic [9:0]  map_bist_addr;
  logic [MAP_WIDTH-1:0] map_bist_din;
  logic        map_bist_returning;

  logic        map_hit;
  logic        cal_grant;
  logic        cal_men;
  logic        cal_wen;
  logic [7:0]  cal_addr;
  logic [47:0] cal_dout;
  logic        cal_read_returning;
  logic        cal_bist_en;
  logic        cal_bist_men;
  logic        cal_bist_wen;
  logic        cal_bist_ren;
  logic [7:0]  cal_bist_addr;
  logic [47:0] cal_bist_din;
  logic        cal_bist_returning;

  logic        clk_s5;
  logic        clk_s6;
  logic        clk_s7;
  logic        clk_s8;
  logic        clk_map_capture;
  logic        clk_cal_capture;

  // Valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
      valid_s7 <= 1'b0;
      valid_s8 <= 1'b0;
    end else begin
      valid_s5 <= valid_s4;
      valid_s6 <= valid_s5;
      valid_s7 <= map_hit;
      valid_s8 <= valid_s7;
    end
  end

  assign busy = valid_s5 | valid_s6 | valid_s7 | valid_s8;

  // Cycle 5: map access, pipeline ahead of the memory port
  assign map_grant = access_request & ~access_select & ~valid_s4 & ~memory_block;
  assign map_men = (valid_s4 | map_grant) & ~memory_block;
  assign map_wen = map_grant & access_write;
  assign map_addr = valid_s4 ? {y_s4, x_s4[GRID_BITS-1:$clog2(ENTRIES)]} : access_addr[2*GRID_BITS-1:$clog2(ENTRIES)];

  // Write one entry through the bit mask, driven on every field with only its own field enabled
  assign map_din = {ENTRIES{access_wdata[15:0]}};

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      map_mask[16*entry +: 16] = {16{int'(access_addr) % ENTRIES == entry}};
    end
  end

  sram_map #(
    .WIDTH(MAP_WIDTH)
  ) u_map (
    .clk(clk),
    .men(map_men),
    .wen(map_wen),
    .ren(~map_wen),
    .addr(map_addr),
    .din(map_din),
    .mask(map_mask),
    .dout(map_dout),
    .bist_en(map_bist_en),
    .bist_men(map_bist_men),
    .bist_wen(map_bist_wen),
    .bist_ren(map_bist_ren),
    .bist_addr(map_bist_addr),
    .bist_din(map_bist_din)
  );

  sram_bist_port #(
    .ADDR_WIDTH(10),
    .DATA_WIDTH(MAP_WIDTH),
    .DEPTH(1024)
  ) u_map_bist (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_changed(bist_changed),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .read_word(map_word),
    .pin_en(map_bist_en),
    .pin_men(map_bist_men),
    .pin_wen(map_bist_wen),
    .pin_ren(map_bist_ren),
    .pin_addr(map_bist_addr),
    .pin_din(map_bist_din),
    .read_returning(map_bist_returning),
    .fail(map_fail)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_read_returning <= 1'b0;
    end else begin
      map_read_returning <= map_men & ~map_wen;
    end
  end

  clock_gate u_gate_s5 (
    .clk(clk),
    .enable(valid_s4),
    .test_enable(test_mode),
    .gclk(clk_s5)
  );

  always_ff @(posedge clk_s5) begin
    ratio_s5 <= ratio_s4;
    total_s5 <= total_s4;
    time_s5 <= time_s4;
    stamp_s5 <= stamp_s4;
    epoch_s5 <= epoch_s4;
  end

  // Cycle 6: every map read bit straight into its capture flop
  clock_gate u_gate_map_capture (
    .clk(clk),
    .enable(map_read_returning | map_bist_returning),
    .test_enable(test_mode),
    .gclk(clk_map_capture)
  );

  always_ff @(posedge clk_map_capture) begin
    map_word <= map_dout;
  end

  clock_gate u_gate_s6 (
    .clk(clk),
    .enable(valid_s5),
    .test_enable(test_mode),
    .gclk(clk_s6)
  );

  always_ff @(posedge clk_s6) begin
    ratio_s6 <= ratio_s5;
    total_s6 <= total_s5;
    time_s6 <= time_s5;
    stamp_s6 <= stamp_s5;
    epoch_s6 <= epoch_s5;
  end

  // Carry the entry select with its event through cycles 5 and 6, since an
  // event can follow in every cycle. The entry is picked after the capture
  // flops, so the map read reaches them with no logic in front.
  if (ENTRIES > 1) begin : g_entry
    logic [$clog2(ENTRIES)-1:0] entry_s5;
    logic [$clog2(ENTRIES)-1:0] entry_s6;

    always_ff @(posedge clk_s5) begin
      entry_s5 <= x_s4[$clog2(ENTRIES)-1:0];
    end

    always_ff @(posedge clk_s6) begin
      entry_s6 <= entry_s5;
    end

    assign map_entry = map_word[16*entry_s6 +: 16];
  end else begin : g_entry
    assign map_entry = map_word;
  end

  // Cycle 7: valid flag check and calibration access
  assign map_hit = valid_s6 & map_entry[15];
  assign map_reject = valid_s6 & ~map_entry[15];

  assign cal_grant = access_request & access_select & ~map_hit & ~memory_block;
  assign cal_men = (map_hit | cal_grant) & ~memory_block;
  assign cal_wen = cal_grant & access_write;
  assign cal_addr = map_hit ? map_entry[7:0] : access_addr[7:0];

  assign access_grant = map_grant | cal_grant;

  sram_cal u_cal (
    .clk(clk),
    .men(cal_men),
    .wen(cal_wen),
    .ren(~cal_wen),
    .addr(cal_addr),
    .din(access_wdata),
    .dout(cal_dout),
    .bist_en(cal_bist_en),
    .bist_men(cal_bist_men),
    .bist_wen(cal_bist_wen),
    .bist_ren(cal_bist_ren),
    .bist_addr(cal_bist_addr),
    .bist_din(cal_bist_din)
  );

  sram_bist_port #(
    .ADDR_WIDTH(8),
    .DATA_WIDTH(48),
    .DEPTH(256)
  ) u_cal_bist (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_changed(bist_changed),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .read_word(cal_word),
    .pin_en(cal_bist_en),
    .pin_men(cal_bist_men),
    .pin_wen(cal_bist_wen),
    .pin_ren(cal_bist_ren),
    .pin_addr(cal_bist_addr),
    .pin_din(cal_bist_din),
    .read_returning(cal_bist_returning),
    .fail(cal_fail)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_read_returning <= 1'b0;
    end else begin
      cal_read_returning <= cal_men & ~cal_wen;
    end
  end

  clock_gate u_gate_s7 (
    .clk(clk),
    .enable(map_hit),
    .test_enable(test_mode),
    .gclk(clk_s7)
  );

  always_ff @(posedge clk_s7) begin
    ratio_s7 <= ratio_s6;
    total_s7 <= total_s6;
    time_s7 <= time_s6;
    stamp_s7 <= stamp_s6;
    epoch_s7 <= epoch_s6;
    index_s7 <= map_entry[7:0];
  end

  // Cycle 8: calibration read data straight into the capture flops
  clock_gate u_gate_cal_capture (
    .clk(clk),
    .enable(cal_read_returning | cal_bist_returning),
    .test_enable(test_mode),
    .gclk(clk_cal_capture)
  );

  always_ff @(posedge clk_cal_capture) begin
    cal_word <= cal_dout;
  end

  clock_gate u_gate_s8 (
    .clk(clk),
    .enable(valid_s7),
    .test_enable(test_mode),
    .gclk(clk_s8)
  );

  always_ff @(posedge clk_s8) begin
    ratio_s8 <= ratio_s7;
    total_s8 <= total_s7;
    time_s8 <= time_s7;
    stamp_s8 <= stamp_s7;
    epoch_s8 <= epoch_s7;
    index_s8 <= index_s7;
  end

endmodule
