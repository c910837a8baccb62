// Pair CRC-8

module crc8 (
  input  logic [87:0] data,
  output logic [7:0]  crc
);

  // Find the data bits that feed each CRC bit, by running the polynomial
  // 0x07 over each data bit alone. The CRC is linear with an initial value
  // of 0, so each CRC bit is the parity of its own data bits.
  function automatic logic [87:0] feed_mask(input int bit_index);
    logic [7:0] remainder;
    logic [87:0] mask;
    mask = 88'd0;
    for (int d = 0; d < 88; d++) begin
      remainder = 8'h00;
      for (int i = 87; i >= 0; i--) begin
        if (remainder[7] ^ (i == d)) begin
          remainder = {remainder[6:0], 1'b0} ^ 8'h07;
        end else begin
          remainder = {remainder[6:0], 1'b0};
        end
      end
      mask[d] = remainder[bit_index];
    end
    return mask;
  endfunction

  for (genvar b = 0; b < 8; b++) begin : g_bit
    localparam logic [87:0] FEED = feed_mask(b);
    assign crc[b] = ^(data & FEED);
  end

endmodule
