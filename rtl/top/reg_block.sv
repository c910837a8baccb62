// Register block

module reg_block #(
  parameter int GRID_BITS = 5,
  parameter logic [7:0] REVISION = 8'd4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // register access
  input  logic        reg_write,
  input  logic [15:0] reg_write_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_read,
  input  logic [15:0] reg_read_addr,
  output logic [31:0] reg_rdata,

  // settings
  output logic [3:0]  lane_enable,
  output logic [3:0]  lane_ctrl,
  output logic [3:0]  link_enable,
  output logic [3:0]  link_soft_reset,
  output logic [9:0]  e_low,
  output logic [9:0]  e_high,
  output logic [15:0] window_w,
  output logic [15:0] retention_r,
  output logic [11:0] holdoff,
  output logic [11:0] sync_guard,
  output logic [12:0] win_idle,

  // status
  input  logic        epoch,
  input  logic [3:0]  lane_busy,
  input  logic        merge_empty,

  // events
  input  logic [3:0]  lane_event,
  input  logic [3:0]  lane_map_reject,
  input  logic [3:0]  lane_energy_reject,
  input  logic [3:0]  lane_buffer_drop,
  input  logic [3:0]  lane_taken,
  input  logic [3:0]  link_frame_error,
  input  logic        merge_late,
  input  logic        merge_epoch_drop,
  input  logic        window_forwarded,
  input  logic        window_pair,
  input  logic        window_multiple,
  input  logic        window_overflow,
  input  logic        pair_drop,
  input  logic        pair_sent,

  // BIST
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic        bist_pass,
  input  logic [11:0] bist_fail,
  input  logic [15:0] bist_cycles,
  input  logic        bist_done_pulse,
  input  logic        bist_refused_pulse,

  // lane memory access
  output logic [3:0]  mem_req,
  output logic        mem_write,
  output logic        mem_sel,
  output logic [2*GRID_BITS-1:0] mem_addr,
  output logic [47:0] mem_wdata,
  input  logic [3:0]  mem_ack,
  input  logic [47:0] mem_rdata0,
  input  logic [47:0] mem_rdata1,
  input  logic [47:0] mem_rdata2,
  input  logic [47:0] mem_rdata3,
  output logic        mem_busy,

  output logic        irq
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_LANE_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_LINK_CTRL = 16'h0002;
  localparam logic [15:0] ADDR_ENERGY_WIN = 16'h0003;
  localparam logic [15:0] ADDR_COINC_WIN = 16'h0004;
  localparam logic [15:0] ADDR_RETENTION = 16'h0005;
  localparam logic [15:0] ADDR_HOLDOFF = 16'h0006;
  localparam logic [15:0] ADDR_SYNC_GUARD = 16'h0007;
  localparam logic [15:0] ADDR_WIN_IDLE = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_MASK = 16'h0011;
  localparam logic [15:0] ADDR_STATUS = 16'h0012;
  localparam logic [15:0] ADDR_MEM_CTRL = 16'h0020;
  localparam logic [15:0] ADDR_MEM_ADDR = 16'h0021;
  localparam logic [15:0] ADDR_MEM_WDATA_HI = 16'h0022;
  localparam logic [15:0] ADDR_MEM_WDATA_LO = 16'h0023;
  localparam logic [15:0] ADDR_MEM_READ = 16'h0024;
  localparam logic [15:0] ADDR_MEM_RDATA_LO = 16'h0025;
  localparam logic [15:0] ADDR_MEM_RDATA_HI = 16'h0026;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h0030;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0031;
  localparam logic [15:0] ADDR_BIST_FAIL = 16'h0032;
  localparam logic [15:0] ADDR_BIST_CYCLES = 16'h0033;

  // chip identifier: code "MC", or "MH" for the 64 x 64 grid, a reserved
  // byte and the revision
  localparam logic [15:0] CHIP_CODE = (GRID_BITS == 6) ? 16'h4D48 : 16'h4D43;

  logic [7:0] revision;
  logic [31:0] chip_id;

  revision_ties #(
    .VALUE(REVISION)
  ) u_revision (
    .revision(revision)
  );

  assign chip_id = {CHIP_CODE, 8'h00, revision};
  localparam int COUNTERS = 32;

  // Rejects, drops and errors are rare in normal traffic. They are each
  // lane's map and energy rejects, buffer drops and framing errors, and the
  // late and old-epoch singles, multiples, window overflows and pair drops.
  localparam logic [COUNTERS-1:0] RARE_EVENTS = {8'b0111_0011, {4{6'b10_1110}}};

  // counter k of a lane sits at 0x40 + 8 * lane + k, the rest from 0x60
  function automatic logic [15:0] counter_address(input int index);
    if (index < 24) begin
      counter_address = 16'h0040 + 16'((index / 6) * 8 + index % 6);
    end else begin
      counter_address = 16'h0060 + 16'(index - 24);
    end
  endfunction

  localparam int MEM_ADDR_BITS = 2 * GRID_BITS;

  logic [3:0]  link_ctrl_enable;
  logic [3:0]  link_ctrl_reset;
  logic [7:0]  irq_status;
  logic [7:0]  irq_mask;
  logic [7:0]  irq_set;
  logic [7:0]  irq_clear;
  logic [1:0]  mem_ctrl_lane;
  logic        mem_ctrl_select;
  logic        mem_ctrl_increment;
  logic [MEM_ADDR_BITS-1:0] mem_addr_reg;
  logic [15:0] mem_wdata_hi;
  logic [31:0] mem_wdata_lo;
  logic [47:0] mem_read_data;
  logic        mem_refused;
  logic        mem_done;
  logic        write_mem_lo;
  logic        write_mem_read;

  logic [COUNTERS-1:0] event_in;
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_clear;
  logic                rare_event_active;
  logic [31:0]         count_value [COUNTERS];

  logic [31:0] read_value;
  logic [31:0] counter_read;

  logic settings_clock;
  logic memory_clock;
  logic read_clock;
  logic rare_event_clock;

  // decode write strobes
  function automatic logic write_to(input logic [15:0] address);
    write_to = reg_write && reg_write_addr == address;
  endfunction

  assign write_mem_lo = write_to(ADDR_MEM_WDATA_LO);
  assign write_mem_read = write_to(ADDR_MEM_READ);

  // clock the settings and the interrupt mask on writes below 0x0020
  clock_gate u_settings_gate (
    .clk(clk),
    .enable(reg_write && reg_write_addr[15:5] == 11'd0),
    .test_enable(test_mode),
    .gclk(settings_clock)
  );

  // write the settings
  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane_ctrl <= 4'd0;
      link_ctrl_enable <= 4'd0;
      link_ctrl_reset <= 4'd0;
      e_low <= 10'd435;
      e_high <= 10'd650;
      window_w <= 16'd48;
      retention_r <= 16'd400;
      holdoff <= 12'd256;
      sync_guard <= 12'd240;
      win_idle <= 13'd1024;
      irq_mask <= 8'd0;
    end else begin
      if (write_to(ADDR_LANE_CTRL)) begin
        lane_ctrl <= reg_wdata[3:0];
      end
      if (write_to(ADDR_LINK_CTRL)) begin
        link_ctrl_enable <= reg_wdata[3:0];
        link_ctrl_reset <= reg_wdata[7:4];
      end
      if (write_to(ADDR_ENERGY_WIN)) begin
        e_low <= reg_wdata[9:0];
        e_high <= reg_wdata[25:16];
      end
      if (write_to(ADDR_COINC_WIN)) begin
        window_w <= reg_wdata[15:0];
      end
      if (write_to(ADDR_RETENTION)) begin
        retention_r <= reg_wdata[15:0];
      end
      if (write_to(ADDR_HOLDOFF)) begin
        holdoff <= reg_wdata[11:0];
      end
      if (write_to(ADDR_SYNC_GUARD)) begin
        sync_guard <= reg_wdata[11:0];
      end
      if (write_to(ADDR_WIN_IDLE)) begin
        win_idle <= reg_wdata[12:0];
      end
      if (write_to(ADDR_IRQ_MASK)) begin
        irq_mask <= reg_wdata[7:0];
      end
    end
  end

  // clock the memory access registers on their own writes and address steps
  clock_gate u_memory_gate (
    .clk(clk),
    .enable((reg_write && reg_write_addr[15:4] == 12'h002) || (mem_done && mem_ctrl_increment)),
    .test_enable(test_mode),
    .gclk(memory_clock)
  );

  always_ff @(posedge memory_clock or negedge rst_n) begin
    if (!rst_n) begin
      mem_ctrl_lane <= 2'd0;
      mem_ctrl_select <= 1'b0;
      mem_ctrl_increment <= 1'b0;
      mem_wdata_hi <= 16'd0;
      mem_wdata_lo <= 32'd0;
    end else begin
      if (write_to(ADDR_MEM_CTRL)) begin
        mem_ctrl_lane <= reg_wdata[1:0];
        mem_ctrl_select <= reg_wdata[4];
        mem_ctrl_increment <= reg_wdata[8];
      end
      if (write_to(ADDR_MEM_WDATA_HI)) begin
        mem_wdata_hi <= reg_wdata[15:0];
      end
      if (write_mem_lo) begin
        mem_wdata_lo <= reg_wdata;
      end
    end
  end

  // drive the settings, with the lanes disabled while BIST runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= 4'd0;
      link_enable <= 4'd0;
      link_soft_reset <= 4'd0;
    end else begin
      lane_enable <= bist_running ? 4'd0 : lane_ctrl;
      link_enable <= link_ctrl_enable;
      link_soft_reset <= link_ctrl_reset;
    end
  end

  // start BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_to(ADDR_BIST_CTRL) & reg_wdata[0];
    end
  end

  // step the memory address, an SPI write to it first
  always_ff @(posedge memory_clock or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr_reg <= '0;
    end else if (write_to(ADDR_MEM_ADDR)) begin
      mem_addr_reg <= reg_wdata[MEM_ADDR_BITS-1:0];
    end else if (mem_done && mem_ctrl_increment) begin
      mem_addr_reg <= mem_addr_reg + 1'b1;
    end
  end

  // sequence lane memory accesses
  mem_access u_mem_access (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start_write(write_mem_lo),
    .start_read(write_mem_read),
    .bist_running(bist_running),
    .lane(mem_ctrl_lane),
    .select(mem_ctrl_select),
    .mem_req(mem_req),
    .mem_write(mem_write),
    .mem_sel(mem_sel),
    .mem_ack(mem_ack),
    .mem_rdata0(mem_rdata0),
    .mem_rdata1(mem_rdata1),
    .mem_rdata2(mem_rdata2),
    .mem_rdata3(mem_rdata3),
    .busy(mem_busy),
    .refused(mem_refused),
    .done(mem_done),
    .read_data(mem_read_data)
  );

  assign mem_addr = mem_addr_reg;
  assign mem_wdata = {mem_wdata_hi, mem_wdata_lo};

  // collect the event pulses
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      event_in[6 * k + 0] = lane_event[k];
      event_in[6 * k + 1] = lane_map_reject[k];
      event_in[6 * k + 2] = lane_energy_reject[k];
      event_in[6 * k + 3] = lane_buffer_drop[k];
      event_in[6 * k + 4] = lane_taken[k];
      event_in[6 * k + 5] = link_frame_error[k];
    end
    event_in[24] = merge_late;
    event_in[25] = merge_epoch_drop;
    event_in[26] = window_forwarded;
    event_in[27] = window_pair;
    event_in[28] = window_multiple;
    event_in[29] = window_overflow;
    event_in[30] = pair_drop;
    event_in[31] = pair_sent;
  end

  // Register the rejects, drops and errors on a gated clock, which runs
  // while one of them is pulsing or still registered.
  assign rare_event_active = |((event_in | count_event) & RARE_EVENTS);

  clock_gate u_rare_event_gate (
    .clk(clk),
    .enable(rare_event_active),
    .test_enable(test_mode),
    .gclk(rare_event_clock)
  );

  // register the event pulses
  for (genvar i = 0; i < COUNTERS; i++) begin : g_event
    logic event_q;

    if (RARE_EVENTS[i]) begin : g_rare
      always_ff @(posedge rare_event_clock or negedge rst_n) begin
        if (!rst_n) begin
          event_q <= 1'b0;
        end else begin
          event_q <= event_in[i];
        end
      end
    end else begin : g_frequent
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          event_q <= 1'b0;
        end else begin
          event_q <= event_in[i];
        end
      end
    end

    assign count_event[i] = event_q;
  end

  // count events
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign count_clear[i] = write_to(counter_address(i));

    reg_counter u_counter (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .increment(count_event[i]),
      .clear(count_clear[i]),
      .count(count_value[i])
    );
  end

  // collect interrupt sources
  assign irq_set[0] = bist_done_pulse;
  assign irq_set[1] = bist_refused_pulse;
  assign irq_set[2] = mem_refused;
  assign irq_set[3] = count_event[5] | count_event[11] | count_event[17] | count_event[23];
  assign irq_set[4] = count_event[3] | count_event[9] | count_event[15] | count_event[21];
  assign irq_set[5] = count_event[24];
  assign irq_set[6] = count_event[29];
  assign irq_set[7] = count_event[30];

  assign irq_clear = write_to(ADDR_IRQ_STATUS) ? reg_wdata[7:0] : 8'd0;

  // keep status bits, a hardware set wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 8'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_mask);
    end
  end

  // select a counter for reading
  always_comb begin
    counter_read = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (reg_read_addr == counter_address(i)) begin
        counter_read = count_value[i];
      end
    end
  end

  // select a register for reading
  always_comb begin
    case (reg_read_addr)
      ADDR_ID: read_value = chip_id;
      ADDR_LANE_CTRL: read_value = {28'd0, lane_ctrl};
      ADDR_LINK_CTRL: read_value = {24'd0, link_ctrl_reset, link_ctrl_enable};
      ADDR_ENERGY_WIN: read_value = {6'd0, e_high, 6'd0, e_low};
      ADDR_COINC_WIN: read_value = {16'd0, window_w};
      ADDR_RETENTION: read_value = {16'd0, retention_r};
      ADDR_HOLDOFF: read_value = {20'd0, holdoff};
      ADDR_SYNC_GUARD: read_value = {20'd0, sync_guard};
      ADDR_WIN_IDLE: read_value = {19'd0, win_idle};
      ADDR_IRQ_STATUS: read_value = {24'd0, irq_status};
      ADDR_IRQ_MASK: read_value = {24'd0, irq_mask};
      ADDR_STATUS: read_value = {24'd0, mem_busy, merge_empty, lane_busy, bist_running, epoch};
      ADDR_MEM_CTRL: read_value = {23'd0, mem_ctrl_increment, 3'd0, mem_ctrl_select, 2'd0, mem_ctrl_lane};
      ADDR_MEM_ADDR: read_value = 32'(mem_addr_reg);
      ADDR_MEM_WDATA_HI: read_value = {16'd0, mem_wdata_hi};
      ADDR_MEM_WDATA_LO: read_value = mem_wdata_lo;
      ADDR_MEM_RDATA_LO: read_value = mem_read_data[31:0];
      ADDR_MEM_RDATA_HI: read_value = {16'd0, mem_read_data[47:32]};
      ADDR_BIST_STATUS: read_value = {28'd0, bist_pass, bist_refused, bist_running, bist_done};
      ADDR_BIST_FAIL: read_value = {20'd0, bist_fail};
      ADDR_BIST_CYCLES: read_value = {16'd0, bist_cycles};
      default: read_value = counter_read;
    endcase
  end

  // register the read data for the SPI side
  clock_gate u_read_gate (
    .clk(clk),
    .enable(reg_read),
    .test_enable(test_mode),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
