// HR lane testbench

`timescale 1ns/1ps

`define LANE_MODULE lane_hr

module lane_hr_tb;

  localparam int GRID_BITS = 6;

  `include "lane_bench.svh"

endmodule

`undef LANE_MODULE
