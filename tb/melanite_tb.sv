// Melanite-CP chip testbench

`timescale 1ns / 1ps

module melanite_tb;

  localparam int GRID_BITS = 5;

// name the chip for the shared body
`define MELANITE_CHIP melanite
`include "melanite_tb_body.svh"
`undef MELANITE_CHIP

endmodule
