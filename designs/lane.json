{
  "top": "lane",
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
    "rtl/lane/lane.sv"
  ],
  "inc": [
    "rtl/lane"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lane_tb",
    "files": [
      "tb/lane_model_pkg.sv",
      "tb/lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=random +module=3",
      "+test=credits",
      "+test=bypass",
      "+test=buffer_full",
      "+test=energy_map",
      "+test=thresholds",
      "+test=memaccess",
      "+test=bist",
      "+test=reset",
      "+test=entries",
      "+test=map_access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/melanite_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/setup.tcl",
    "sdc": [
      "constraints/lane/func.sdc",
      "constraints/lane/boundary.sdc",
      "constraints/lane/ports.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
