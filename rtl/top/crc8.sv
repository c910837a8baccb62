// Pair CRC-8

module crc8 (
  input  logic [87:0] data,
  output logic [7:0]  crc
);

  // run the polynomial 0x07 over the bits, most significant first
  always_comb begin
    crc = 8'h00;
    for (int i = 87; i >= 0; i--) begin
      if (crc[7] ^ data[i]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
  end

endmodule
