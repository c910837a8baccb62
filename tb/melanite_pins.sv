// Melanite-CP chip pins

`timescale 1ns / 1ps

interface melanite_pins;

  logic clk;
  logic rst_n;
  logic sync;
  logic [3:0] link_clk;
  logic [3:0] link_frame;
  logic [7:0] link_data [4];
  logic out_clk;
  logic out_frame;
  logic [15:0] out_data;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic irq;
  logic test_mode;
  logic scan_en;

  real clk_period;
  int clk_rises = 0;
  bit powered = 1'b0;

  // Output link receiver results
  logic [87:0] got_pairs [$];
  longint got_cycles [$];
  longint pair_starts [$];
  longint last_pair_cycle = 0;
  longint first_pair_start = -1;
  longint last_pair_start = -1;
  int pairs_timed = 0;
  int rx_count = 0;
  int rx_errors = 0;
  int out_changes = 0;
  bit rx_enable = 1'b0;

endinterface
