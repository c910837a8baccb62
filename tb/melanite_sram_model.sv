// Melanite-CP SRAM models with fault injection

`timescale 1ns / 1ps

// One single-port SRAM with its BIST port. A fault is injected into one
// instance during one BIST run, named by +mem_faultN=LANE:MEMORY:KIND[:BIT]
// for the Nth BIST run of the simulation, for example
// +mem_fault1=1:map:coupling or +mem_fault2=0:map:stuck:63. The kinds are
// stuck (bit BIT of word 85 reads 1, bit 5 unless given), address (address
// bit 2 reads 0, so a word with that bit set aliases the word below) and
// coupling (a write that clears bit BIT of word 0 sets that bit of the last
// word, bit 0 unless given).
module melanite_sram_core #(
  parameter int ADDR_WIDTH = 10,
  parameter int DATA_WIDTH = 16,
  parameter int MEMORY = 0
) (
  input  logic                  A_CLK,
  input  logic                  A_MEN,
  input  logic                  A_WEN,
  input  logic                  A_REN,
  input  logic [ADDR_WIDTH-1:0] A_ADDR,
  input  logic [DATA_WIDTH-1:0] A_DIN,
  input  logic [DATA_WIDTH-1:0] A_BM,
  output logic [DATA_WIDTH-1:0] A_DOUT,
  input  logic                  A_BIST_CLK,
  input  logic                  A_BIST_EN,
  input  logic                  A_BIST_MEN,
  input  logic                  A_BIST_WEN,
  input  logic                  A_BIST_REN,
  input  logic [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  logic [DATA_WIDTH-1:0] A_BIST_DIN,
  input  logic [DATA_WIDTH-1:0] A_BIST_BM
);

  localparam int DEPTH = 1 << ADDR_WIDTH;
  localparam int STUCK_WORD = 85;
  localparam int ADDRESS_BIT = 2;

  localparam int NO_FAULT = 0;
  localparam int STUCK = 1;
  localparam int ADDRESS = 2;
  localparam int COUPLING = 3;

  logic [DATA_WIDTH-1:0] memory [DEPTH];
  logic [DATA_WIDTH-1:0] read_data;

  // Port selection, as in the macro: BIST_EN switches every pin, clock included
  wire                  port_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire                  port_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                  port_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                  port_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDR_WIDTH-1:0] port_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [DATA_WIDTH-1:0] port_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [DATA_WIDTH-1:0] port_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  // Fault schedule of this instance, one kind for each BIST run
  int lane = -1;
  int fault_kind [1:8];
  int fault_bit [1:8];
  int bist_run = 0;
  int bist_low_cycles = 0;
  bit fault_reported = 1'b0;

  function automatic int kind_of(string name);
    if (name == "stuck") return STUCK;
    if (name == "address") return ADDRESS;
    if (name == "coupling") return COUPLING;
    return -1;
  endfunction

  function automatic string memory_name();
    string name;
    case (MEMORY)
      0: name = "map";
      1: name = "cal";
      default: name = "buf";
    endcase
    return name;
  endfunction

  function automatic string kind_name(int kind);
    string name;
    case (kind)
      STUCK: name = "stuck-at";
      ADDRESS: name = "address";
      default: name = "coupling";
    endcase
    return name;
  endfunction

  initial begin
    string path;
    string text;
    string fields [4];
    int field;
    int bit_index;
    for (int n = 1; n <= 8; n++) begin
      fault_kind[n] = NO_FAULT;
      fault_bit[n] = 0;
    end

    // Find the lane index in the instance path
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_lane" && path[i + 6] >= "0" && path[i + 6] <= "3") lane = path[i + 6] - "0";

    // Read the faults that name this instance
    for (int n = 1; n <= 8; n++) begin
      if ($value$plusargs($sformatf("mem_fault%0d=%%s", n), text)) begin
        field = 0;
        fields = '{"", "", "", ""};
        for (int i = 0; i < text.len(); i++) begin
          if (text[i] == ":") field++;
          else if (field < 4) fields[field] = {fields[field], string'(text[i])};
        end
        bit_index = (field == 3) ? fields[3].atoi() : (kind_of(fields[2]) == STUCK) ? 5 : 0;
        if (field < 2 || field > 3 || kind_of(fields[2]) < 0 || fields[0].len() != 1 ||
            !(fields[1] inside {"map", "cal", "buf"}) || (field == 3 && fields[3].len() == 0))
          $error("memory fault: cannot read +mem_fault%0d=%s, expected LANE:MEMORY:KIND[:BIT]", n, text);
        else if (fields[0].atoi() == lane && fields[1] == memory_name()) begin
          if (bit_index >= DATA_WIDTH)
            $error("memory fault: +mem_fault%0d=%s names bit %0d of a %0d-bit word", n, text, bit_index, DATA_WIDTH);
          fault_kind[n] = kind_of(fields[2]);
          fault_bit[n] = bit_index;
        end
      end
    end
  end

  // Count the BIST runs. A rise of BIST_EN counts only after 16 clock edges
  // with it low, so the random start state before the first reset, in which
  // the BIST drive flops may toggle, adds no run.
  always @(posedge A_CLK) begin
    if (A_BIST_EN !== 1'b0) bist_low_cycles <= 0;
    else if (bist_low_cycles < 16) bist_low_cycles <= bist_low_cycles + 1;
  end

  always @(posedge A_BIST_EN) if (bist_low_cycles >= 16) bist_run = bist_run + 1;

  function automatic int active_fault();
    if (A_BIST_EN !== 1'b1 || bist_run < 1 || bist_run > 8) return NO_FAULT;
    return fault_kind[bist_run];
  endfunction

  function automatic int active_bit();
    return fault_bit[bist_run];
  endfunction

  function automatic logic [ADDR_WIDTH-1:0] cell_address(logic [ADDR_WIDTH-1:0] address);
    if (active_fault() == ADDRESS) return address & ~(ADDR_WIDTH'(1) << ADDRESS_BIT);
    return address;
  endfunction

  function automatic logic [DATA_WIDTH-1:0] cell_read(logic [ADDR_WIDTH-1:0] address);
    logic [DATA_WIDTH-1:0] word;
    word = memory[cell_address(address)];
    if (active_fault() == STUCK && cell_address(address) == ADDR_WIDTH'(STUCK_WORD % DEPTH))
      word[active_bit()] = 1'b1;
    return word;
  endfunction

  // Write with bit mask; a write with read enable also drives the written word out
  always @(posedge port_clk) begin
    logic [ADDR_WIDTH-1:0] address;
    logic [DATA_WIDTH-1:0] word;
    address = cell_address(port_addr);
    if (port_men && port_wen) begin
      word = (memory[address] & ~port_bm) | (port_din & port_bm);
      if (active_fault() == COUPLING && address == '0 && memory[address][active_bit()] && !word[active_bit()])
        memory[DEPTH - 1][active_bit()] = 1'b1;
      memory[address] = word;
      if (port_ren) read_data <= word;
    end else if (port_men && port_ren) begin
      read_data <= cell_read(port_addr);
    end
    if (active_fault() != NO_FAULT && !fault_reported) begin
      fault_reported = 1'b1;
      $display("memory fault: lane %0d %s, %s fault on bit %0d in BIST run %0d", lane, memory_name(),
               kind_name(active_fault()), (active_fault() == ADDRESS) ? ADDRESS_BIT : active_bit(), bist_run);
    end
  end

  assign A_DOUT = read_data;

endmodule

module RM_IHPSG13_1P_1024x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  melanite_sram_core #(.ADDR_WIDTH(10), .DATA_WIDTH(16), .MEMORY(0)) u_core (.*);

endmodule

// Crystal map of the 64 x 64 grid, four entries a word
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  melanite_sram_core #(.ADDR_WIDTH(10), .DATA_WIDTH(64), .MEMORY(0)) u_core (.*);

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [47:0] A_DIN,
  input  wire        A_DLY,
  output wire [47:0] A_DOUT,
  input  wire [47:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [47:0] A_BIST_DIN,
  input  wire [47:0] A_BIST_BM
);

  melanite_sram_core #(.ADDR_WIDTH(8), .DATA_WIDTH(48), .MEMORY(1)) u_core (.*);

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  melanite_sram_core #(.ADDR_WIDTH(9), .DATA_WIDTH(64), .MEMORY(2)) u_core (.*);

endmodule
