{
  "top": "cranesbill_mis_column",
  "files": [
    "build/eco/rtl/mis_sync.sv",
    "build/eco/rtl/mis_reset_sync.sv",
    "build/eco/rtl/mis_clock_gate.sv",
    "build/eco/rtl/mis_sram_2p256x32.sv",
    "build/eco/rtl/mis_sram_1p256x32.sv",
    "build/eco/rtl/mis_sram_1p256x16.sv",
    "build/eco/rtl/mis_input.sv",
    "build/eco/rtl/mis_listen.sv",
    "build/eco/rtl/mis_code_bank.sv",
    "build/eco/rtl/mis_cancel_stage.sv",
    "build/eco/rtl/mis_range_lane.sv",
    "build/eco/rtl/mis_range.sv",
    "build/eco/rtl/mis_search_lane.sv",
    "build/eco/rtl/mis_search.sv",
    "build/eco/rtl/mis_ring.sv",
    "build/eco/rtl/mis_config_cdc.sv",
    "build/eco/rtl/cranesbill_mis.sv",
    "rtl/cranesbill_mis_column.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "ch0_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ch1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch0_ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch1_ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch2_ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch3_ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cranesbill_mis_column_tb",
    "files": [
      "build/eco/tb/cranesbill_mis_column_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [
      "tests/cases/eco/column"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=ring",
      "+case=reset_compute",
      "+case=reset_ring",
      "+case=workload",
      "+case=apply_timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/make_column_case.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "cranesbill_mis"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/column/config.mk",
    "sdc": [
      "constraints/cranesbill_mis_column_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
