// Output link

module out_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic [87:0] pair_data,
  output logic        pair_pop,
  input  logic        clear,
  input  logic        test_mode,
  input  logic [7:0]  scan_tail,
  output logic        out_frame_q,
  output logic [15:0] out_data_q,
  output logic        st_sent
);

  logic [7:0]  crc;
  logic [7:0]  head_crc;
  logic        head_ready;
  logic [79:0] words_rest;
  logic [2:0]  words_left;
  logic [15:0] word_next;

  crc8 u_crc8 (
    .data(pair_data),
    .crc(crc)
  );

  // Register the CRC of the FIFO head. The head holds still until it is
  // taken or the FIFO is cleared, so a head that was there in the cycle
  // before, and was neither taken nor cleared then, has its CRC ready.
  always_ff @(posedge clk) begin
    head_crc <= crc;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= pair_valid & ~pair_pop & ~clear;
    end
  end

  // Take the next pair as the last word of the previous one leaves, but not
  // at a clear, when the FIFO head is a pair of the old epoch.
  assign pair_pop = pair_valid & head_ready & (words_left == 3'd0) & ~clear;

  // select the next word
  always_comb begin
    if (pair_pop) begin
      word_next = pair_data[87:72];
    end else if (words_left != 3'd0) begin
      word_next = words_rest[79:64];
    end else begin
      word_next = 16'd0;
    end
  end

  // count the words of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 3'd0;
      out_frame_q <= 1'b0;
      out_data_q <= 16'd0;
      st_sent <= 1'b0;
    end else begin
      st_sent <= pair_pop;
      out_frame_q <= pair_pop;
      if (pair_pop) begin
        words_left <= 3'd5;
      end else if (words_left != 3'd0) begin
        words_left <= words_left - 3'd1;
      end
      out_data_q[15:8] <= word_next[15:8];

      // In test mode the chain tails pass through the pad flops, so every
      // output keeps the same flop-to-pad path and no mux adds skew.
      out_data_q[7:0] <= test_mode ? scan_tail : word_next[7:0];
    end
  end

  // shift out words 1 to 5, the last one ending with the CRC
  always_ff @(posedge clk) begin
    if (pair_pop) begin
      words_rest <= {pair_data[71:0], head_crc};
    end else begin
      words_rest <= {words_rest[63:0], 16'd0};
    end
  end

endmodule
