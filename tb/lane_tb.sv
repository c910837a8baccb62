// Lane testbench

`timescale 1ns/1ps

`define LANE_MODULE lane

module lane_tb;

  localparam int GRID_BITS = 5;

  `include "lane_bench.svh"

endmodule

`undef LANE_MODULE
