// Lane reference functions

package lane_model_pkg;

  // Coordinates and map addresses are wide enough for the largest grid
  localparam int MAX_GRID_BITS = 6;

  typedef struct packed {
    logic [MAX_GRID_BITS-1:0]   x;
    logic [MAX_GRID_BITS-1:0]   y;
    logic [5:0]                 q;
    logic [14:0]                total;
  } position_t;

  typedef struct packed {
    logic                       map_valid;
    logic                       in_window;
    logic [2*MAX_GRID_BITS-1:0] map_addr;
    logic [7:0]                 crystal;
    logic [9:0]                 energy;
    logic [41:0]                single;
  } outcome_t;

  // Build an event from its fields
  function automatic logic [79:0] make_event(input int unsigned a, input int unsigned b,
                                             input int unsigned c, input int unsigned d,
                                             input int unsigned e, input int unsigned stamp);
    logic [79:0] ev;
    ev[79:68] = a[11:0];
    ev[67:56] = b[11:0];
    ev[55:44] = c[11:0];
    ev[43:32] = d[11:0];
    ev[31:20] = e[11:0];
    ev[19:0]  = stamp[19:0];
    return ev;
  endfunction

  // Position on a grid of 2^grid_bits a side, depth ratio and total energy
  function automatic position_t position(input logic [79:0] ev, input int grid_bits);
    position_t p;
    int unsigned side;
    int unsigned a;
    int unsigned b;
    int unsigned c;
    int unsigned d;
    int unsigned e;
    int unsigned front;
    int unsigned total;
    int unsigned quotient;
    a = ev[79:68];
    b = ev[67:56];
    c = ev[55:44];
    d = ev[43:32];
    e = ev[31:20];
    front = a + b + c + d;
    total = front + e;
    p.total = total[14:0];
    side = 1 << grid_bits;

    if (front == 0) begin
      p.x = MAX_GRID_BITS'(side - 1);
      p.y = MAX_GRID_BITS'(side - 1);
    end else begin
      quotient = (side * (b + c)) / front;
      p.x = MAX_GRID_BITS'((quotient > side - 1) ? side - 1 : quotient);
      quotient = (side * (c + d)) / front;
      p.y = MAX_GRID_BITS'((quotient > side - 1) ? side - 1 : quotient);
    end

    if (total == 0) begin
      p.q = 6'd63;
    end else begin
      quotient = (64 * front) / total;
      p.q = (quotient > 63) ? 6'd63 : quotient[5:0];
    end
    return p;
  endfunction

  // Map entry address {Y, X}
  function automatic int unsigned entry_address(input position_t p, input int grid_bits);
    return (int'(p.y) << grid_bits) | int'(p.x);
  endfunction

  function automatic int unsigned map_address(input logic [79:0] ev, input int grid_bits);
    return entry_address(position(ev, grid_bits), grid_bits);
  endfunction

  // Energy after gain, saturated at 1023
  function automatic logic [9:0] energy(input logic [14:0] total, input logic [15:0] gain);
    longint unsigned product;
    product = (longint'(total) * longint'(gain)) >> 16;
    return (product > 1023) ? 10'd1023 : product[9:0];
  endfunction

  function automatic logic [1:0] depth_layer(input logic [5:0] q, input logic [47:0] cal);
    int unsigned layer;
    layer = 0;
    if (q >= cal[17:12]) layer++;
    if (q >= cal[11:6]) layer++;
    if (q >= cal[5:0]) layer++;
    return layer[1:0];
  endfunction

  // Single from an event, its map entry and its calibration word
  function automatic outcome_t outcome(input logic [79:0] ev, input logic [15:0] map_word,
                                       input logic [47:0] cal, input logic [1:0] module_number,
                                       input logic [9:0] e_low, input logic [9:0] e_high,
                                       input int grid_bits);
    outcome_t o;
    position_t p;
    logic [19:0] offset;
    logic [19:0] stamp;
    p = position(ev, grid_bits);
    o.map_addr = (2*MAX_GRID_BITS)'(entry_address(p, grid_bits));
    o.map_valid = map_word[15];
    o.crystal = map_word[7:0];
    o.energy = energy(p.total, cal[47:32]);
    o.in_window = (o.energy >= e_low) && (o.energy <= e_high);
    offset = {{6{cal[31]}}, cal[31:18]};
    stamp = ev[19:0] + offset;
    o.single = {stamp, o.energy, o.crystal, depth_layer(p.q, cal), module_number};
    return o;
  endfunction

  // Smallest gain that gives the wanted energy, or -1 where none does
  function automatic int gain_for_energy(input logic [14:0] total, input int unsigned wanted);
    longint unsigned gain;
    if (wanted == 0) return 0;
    if (total == 0) return -1;
    gain = ((longint'(wanted) << 16) + total - 1) / total;
    if (gain > 65535) return -1;
    if (energy(total, gain[15:0]) != wanted[9:0]) return -1;
    return int'(gain);
  endfunction

endpackage
