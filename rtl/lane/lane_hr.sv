// Event lane with the 64 x 64 flood grid

module lane_hr #(
  parameter int GRID_BITS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_valid,
  input  logic [79:0] ev_data,
  input  logic [15:0] ev_stamp,
  input  logic        ev_epoch,
  output logic        sg_valid,
  output logic [58:0] sg_data,
  input  logic        sg_credit,
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_module,
  input  logic [9:0]  cfg_e_low,
  input  logic [9:0]  cfg_e_high,
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic        mem_sel,
  input  logic [2*GRID_BITS-1:0] mem_addr,
  input  logic [47:0] mem_wdata,
  output logic        mem_ack,
  output logic [47:0] mem_rdata,
  input  logic        bist_active,
  input  logic        bist_en,
  input  logic [9:0]  bist_addr,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail,
  output logic        st_event,
  output logic        st_map_reject,
  output logic        st_energy_reject,
  output logic        st_buffer_drop,
  output logic        st_busy,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

`include "lane_body.svh"

endmodule
