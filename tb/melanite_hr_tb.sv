// Melanite-CP HR chip testbench

`timescale 1ns / 1ps

module melanite_hr_tb;

  localparam int GRID_BITS = 6;

// name the chip for the shared body
`define MELANITE_CHIP melanite_hr
`include "melanite_tb_body.svh"
`undef MELANITE_CHIP

endmodule
