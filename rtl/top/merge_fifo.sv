// Merge input FIFO

module merge_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flush,
  input  logic        push,
  input  logic [58:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [58:0] head_data
);

  logic [58:0] storage [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;

  // The lane pushes only on credit, so a push never meets a full FIFO and
  // the merge never pops an empty one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else if (flush) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // write the entry through its own clock gate
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer[1:0] == 2'(i)),
      .test_enable(test_mode),
      .gclk(entry_clk)
    );

    logic [58:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign storage[i] = entry;
  end

  // show the head
  assign head_valid = write_pointer != read_pointer;
  assign head_data = storage[read_pointer[1:0]];

endmodule
