{
  "top": "melanite_hr",
  "files": [
    "rtl/common/sync_bit.sv",
    "rtl/common/test_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/clock_gate.sv",
    "rtl/lane/restoring_step.sv",
    "rtl/lane/sram_bist_port.sv",
    "rtl/lane/sram_map.sv",
    "rtl/lane/sram_cal.sv",
    "rtl/lane/sram_buf.sv",
    "rtl/lane/lane_memory_port.sv",
    "rtl/lane/lane_position.sv",
    "rtl/lane/lane_lookup.sv",
    "rtl/lane/lane_correct.sv",
    "rtl/lane/lane_singles.sv",
    "rtl/lane/lane_hr.sv",
    "rtl/top/crc8.sv",
    "rtl/top/merge_fifo.sv",
    "rtl/top/merge.sv",
    "rtl/top/pair_fifo.sv",
    "rtl/top/coinc_window.sv",
    "rtl/top/out_link.sv",
    "rtl/top/link_rx.sv",
    "rtl/top/reset_ctrl.sv",
    "rtl/top/spi_slave.sv",
    "rtl/top/reg_counter.sv",
    "rtl/top/mem_access.sv",
    "rtl/top/revision_ties.sv",
    "rtl/top/reg_block.sv",
    "rtl/top/bist_ctrl.sv",
    "rtl/top/clock_forward.sv",
    "rtl/top/pad_ring.sv",
    "rtl/top/melanite_hr.sv"
  ],
  "inc": [
    "rtl/lane",
    "rtl/top"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "link0_clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "link1_clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "link2_clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "link3_clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "melanite_hr_tb",
    "files": [
      "tb/melanite_tb_pkg.sv",
      "tb/melanite_pins.sv",
      "tb/melanite_bench.sv",
      "tb/melanite_hr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases_hr"
    ],
    "seconds": 120,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=coinc",
      "+test=bist +mem_fault1=1:map:stuck:63 +mem_fault2=2:map:stuck:0 +mem_fault3=3:cal:stuck +mem_fault4=0:buf:address",
      "+test=spi",
      "+test=link",
      "+test=sync",
      "+test=reset +phase=3 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=offsets",
      "+test=lanes",
      "+test=load",
      "+test=holdoff",
      "+test=reset +phase=8 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/melanite_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "lane_hr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/melanite/setup.tcl",
    "sdc": [
      "constraints/melanite/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
