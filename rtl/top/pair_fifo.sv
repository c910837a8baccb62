// Pair FIFO

module pair_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        push,
  input  logic [87:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [87:0] head_data,
  output logic        full,
  output logic [3:0]  count
);

  logic [87:0] storage [8];
  logic [7:0]  entry_clock;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        write;
  logic        read;

  // A push into a full FIFO is ignored, and the caller counts the drop.
  assign write = push & ~full;
  assign read = pop & head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else if (clear) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // gate each entry on its write
  for (genvar i = 0; i < 8; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(write && write_pointer[2:0] == 3'(i)),
      .test_enable(test_mode),
      .gclk(entry_clock[i])
    );

    logic [87:0] storage_q;

    always_ff @(posedge entry_clock[i]) begin
      storage_q <= push_data;
    end

    assign storage[i] = storage_q;
  end

  // show the head and the fill level
  assign count = write_pointer - read_pointer;
  assign head_valid = write_pointer != read_pointer;
  assign full = count[3];
  assign head_data = storage[read_pointer[2:0]];

endmodule
