// Lane memory access port

module lane_memory_port #(
  parameter int GRID_BITS = 5,
  localparam int ENTRIES = 1 << (2 * GRID_BITS - 10),
  localparam int MAP_WIDTH = 16 * ENTRIES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic        mem_sel,
  input  logic [2*GRID_BITS-1:0] mem_addr,
  input  logic [47:0] mem_wdata,
  output logic        mem_ack,
  output logic [47:0] mem_rdata,
  output logic        access_request,
  output logic        access_select,
  output logic        access_write,
  output logic [2*GRID_BITS-1:0] access_addr,
  output logic [47:0] access_wdata,
  input  logic        access_grant,
  input  logic [MAP_WIDTH-1:0] map_word,
  input  logic [47:0] cal_word,
  output logic        busy
);

  logic request_entry;
  logic request_waiting;
  logic grant_returning;
  logic grant_captured;
  logic clk_request;
  logic clk_read;
  logic [15:0] map_entry;

  // Input registers, loaded with each request
  clock_gate u_gate_request (
    .clk(clk),
    .enable(mem_req),
    .test_enable(test_mode),
    .gclk(clk_request)
  );

  always_ff @(posedge clk_request) begin
    access_write <= mem_write;
    access_select <= mem_sel;
    access_addr <= mem_addr;
    access_wdata <= mem_wdata;
  end

  // Request waits until its memory has a cycle free of the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_entry <= 1'b0;
      request_waiting <= 1'b0;
      grant_returning <= 1'b0;
      grant_captured <= 1'b0;
      mem_ack <= 1'b0;
    end else begin
      request_entry <= mem_req;
      request_waiting <= access_request & ~access_grant;
      grant_returning <= access_grant;
      grant_captured <= grant_returning;
      mem_ack <= grant_captured;
    end
  end

  assign access_request = request_entry | request_waiting;

  // Pick the entry of the access's own address, held until the acknowledge
  assign map_entry = map_word[16*(int'(access_addr) % ENTRIES) +: 16];

  // Read data from the capture flops two cycles after the grant
  clock_gate u_gate_read (
    .clk(clk),
    .enable(grant_captured & ~access_write),
    .test_enable(test_mode),
    .gclk(clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata <= '0;
    end else begin
      mem_rdata <= access_select ? cal_word : {32'd0, map_entry};
    end
  end

  assign busy = access_request | grant_returning | grant_captured;

endmodule
