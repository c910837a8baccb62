// Merge input FIFO

module merge_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flush,
  input  logic        push,
  input  logic [57:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [57:0] head_data,
  output logic [1:0]  head_index,
  input  logic [1:0]  select_index,
  output logic [41:0] select_single
);

  logic [57:0] storage [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;

  // The lane pushes only on credit, so a push never meets a full FIFO and
  // the merge never pops an empty one. A popped entry's credit reaches the
  // lane in the cycle after the pop, and the lane's registered sg_valid can
  // spend it a cycle later at the earliest. The entry is therefore written
  // again two cycles after its pop at the earliest, and still holds its
  // single in the cycle after the pop, when the merge selects it. Only a
  // push into a full FIFO, which the credits rule out, could overwrite it
  // sooner.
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

    logic [57:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign storage[i] = entry;
  end

  // show the head
  assign head_valid = write_pointer != read_pointer;
  assign head_data = storage[read_pointer[1:0]];
  assign head_index = read_pointer[1:0];

  // read the entry that the merge picked in the cycle before
  assign select_single = storage[select_index][41:0];

endmodule
