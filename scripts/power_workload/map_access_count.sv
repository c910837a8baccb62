// Map access counter

`timescale 1ns / 1ps

module map_access_count #(
  parameter int MEMORY = 0
) (
  input wire port_clk,
  input wire port_men,
  input wire port_wen,
  input wire port_ren
);

  real from_ns = 0.0;
  real to_ns = 1.0e18;
  longint reads = 0;
  longint writes = 0;
  longint cycles = 0;

  // Take the window of the SAIF trace, or the whole run
  initial begin
    void'($value$plusargs("saif_from_ns=%f", from_ns));
    void'($value$plusargs("saif_to_ns=%f", to_ns));
  end

  // Count the port's own clock edges, reads and writes in the window
  always @(posedge port_clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      cycles <= cycles + 1;
      if (port_men && port_wen) writes <= writes + 1;
      else if (port_men && port_ren) reads <= reads + 1;
    end
  end

  final
    if (MEMORY == 0)
      $display("MAP_ACCESS %m reads %0d writes %0d clock_edges %0d window_ns %0.3f %0.3f",
               reads, writes, cycles, from_ns, to_ns);

endmodule

bind melanite_sram_core map_access_count #(.MEMORY(MEMORY)) u_map_access_count (.*);
