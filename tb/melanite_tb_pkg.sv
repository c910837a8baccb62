// Melanite-CP testbench functions

package melanite_tb_pkg;

  localparam int unsigned TS_MASK = 32'hFFFFF;

  // Register values of this release, from the register map
  localparam string RELEASE = "2.0";
  localparam logic [31:0] CHIP_ID = 32'h4D43_0004;
  localparam logic [31:0] CHIP_ID_HR = 32'h4D48_0001;
  localparam logic [31:0] ENERGY_WIN_RESET = 32'h028A_01B3;
  localparam int SYNC_GUARD_RESET = 240;
  localparam int E_LOW_RESET = int'(ENERGY_WIN_RESET[9:0]);
  localparam int E_HIGH_RESET = int'(ENERGY_WIN_RESET[25:16]);

  // Outcome of one event in a lane
  localparam int KEPT = 0;
  localparam int MAP_REJECT = 1;
  localparam int ENERGY_REJECT = 2;

  // Build an event from its fields
  function automatic logic [79:0] make_event(int a, int b, int c, int d, int e, int unsigned ts);
    logic [79:0] ev;
    ev[79:68] = a[11:0];
    ev[67:56] = b[11:0];
    ev[55:44] = c[11:0];
    ev[43:32] = d[11:0];
    ev[31:20] = e[11:0];
    ev[19:0] = ts[19:0];
    return ev;
  endfunction

  // Identifier and name of a part, from its grid bits
  function automatic logic [31:0] chip_id(int grid_bits);
    return (grid_bits == 6) ? CHIP_ID_HR : CHIP_ID;
  endfunction

  function automatic string part_name(int grid_bits);
    return (grid_bits == 6) ? "Melanite-CP HR" : "Melanite-CP";
  endfunction

  // Crystal map address {Y, X} of an event on a grid of 2^grid_bits a side
  function automatic logic [11:0] map_address(logic [79:0] ev, int grid_bits = 5);
    int unsigned b;
    int unsigned c;
    int unsigned d;
    int unsigned front;
    int unsigned side;
    int unsigned x;
    int unsigned y;
    b = ev[67:56];
    c = ev[55:44];
    d = ev[43:32];
    front = ev[79:68] + b + c + d;
    side = 1 << grid_bits;
    if (front == 0) begin
      x = side - 1;
      y = side - 1;
    end else begin
      x = (side * (b + c)) / front;
      y = (side * (c + d)) / front;
      if (x > side - 1) x = side - 1;
      if (y > side - 1) y = side - 1;
    end
    return 12'((y << grid_bits) | x);
  endfunction

  // Single of an event, from its map entry and calibration word
  function automatic int single_of(input logic [79:0] ev, input int lane, input logic [15:0] entry,
                                   input logic [47:0] cal, input int e_low, input int e_high,
                                   output logic [41:0] single);
    int unsigned front;
    int unsigned total;
    int unsigned ratio;
    longint unsigned energy;
    int offset;
    int unsigned t;
    int layer;
    front = ev[79:68] + ev[67:56] + ev[55:44] + ev[43:32];
    total = front + ev[31:20];
    if (total == 0) ratio = 63;
    else ratio = (64 * front) / total;
    if (ratio > 63) ratio = 63;
    single = '0;
    if (!entry[15]) return MAP_REJECT;
    energy = (longint'(total) * longint'(cal[47:32])) >> 16;
    if (energy > 1023) energy = 1023;
    offset = int'($signed(cal[31:18]));
    t = (int'(ev[19:0]) + offset) & TS_MASK;
    layer = 0;
    if (ratio >= cal[17:12]) layer++;
    if (ratio >= cal[11:6]) layer++;
    if (ratio >= cal[5:0]) layer++;
    if (energy < longint'(e_low) || energy > longint'(e_high)) return ENERGY_REJECT;
    single = {t[19:0], energy[9:0], entry[7:0], layer[1:0], lane[1:0]};
    return KEPT;
  endfunction

  // Pair word without CRC, head A first
  function automatic logic [87:0] make_pair(logic [41:0] s1, logic [41:0] s2, bit multiple, bit late, bit epoch);
    if (s1[1] == 1'b0) return {s1, s2, multiple, late, epoch, 1'b0};
    return {s2, s1, multiple, late, epoch, 1'b0};
  endfunction

  // CRC-8, x^8 + x^2 + x + 1, over pair bits 95:8
  function automatic logic [7:0] crc8(logic [87:0] data);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 87; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // Signed difference of two timestamps modulo 2^20
  function automatic int ts_diff(int unsigned a, int unsigned b);
    int unsigned d;
    d = (a - b) & TS_MASK;
    if (d >= 32'h80000) return int'(d) - 32'h100000;
    return int'(d);
  endfunction

  function automatic string pair_text(logic [87:0] p);
    return $sformatf("A{t=%0d e=%0d x=%0d l=%0d m=%0d} B{t=%0d e=%0d x=%0d l=%0d m=%0d} mult=%0b late=%0b epoch=%0b",
                     p[87:68], p[67:58], p[57:50], p[49:48], p[47:46],
                     p[45:26], p[25:16], p[15:8], p[7:6], p[5:4], p[3], p[2], p[1]);
  endfunction

endpackage
