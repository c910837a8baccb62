// Melanite-CP chip top

module melanite #(
  parameter int GRID_BITS = 5,

  // Synthesis sets REVISION to 3 for the equivalence proof against release
  // 1.4, which reads revision 3.
  parameter logic [7:0] REVISION = 8'd4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync,
  input  logic        link0_clk,
  input  logic        link0_frame,
  input  logic [7:0]  link0_data,
  input  logic        link1_clk,
  input  logic        link1_frame,
  input  logic [7:0]  link1_data,
  input  logic        link2_clk,
  input  logic        link2_frame,
  input  logic [7:0]  link2_data,
  input  logic        link3_clk,
  input  logic        link3_frame,
  input  logic [7:0]  link3_data,
  output logic        out_clk,
  output logic        out_frame,
  output logic [15:0] out_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en
);

// name the lane for the shared body
`define MELANITE_LANE lane
`include "melanite_body.svh"
`undef MELANITE_LANE

endmodule
