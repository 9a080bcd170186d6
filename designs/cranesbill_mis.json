{
  "top": "cranesbill_mis",
  "files": [
    "rtl/mis_sync.sv",
    "rtl/mis_reset_sync.sv",
    "rtl/mis_clock_gate.sv",
    "rtl/mis_sram_2p256x32.sv",
    "rtl/mis_sram_1p256x32.sv",
    "rtl/mis_sram_1p256x16.sv",
    "rtl/mis_input.sv",
    "rtl/mis_listen.sv",
    "rtl/mis_code_bank.sv",
    "rtl/mis_cancel_stage.sv",
    "rtl/mis_range_lane.sv",
    "rtl/mis_range.sv",
    "rtl/mis_search_lane.sv",
    "rtl/mis_search.sv",
    "rtl/mis_ring.sv",
    "rtl/mis_config_cdc.sv",
    "rtl/cranesbill_mis.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cranesbill_mis_tb",
    "files": [
      "tb/cranesbill_mis_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=smoke",
      "+case=workload",
      "+case=active_stages",
      "+case=codes_frame",
      "+case=framing",
      "+case=arithmetic",
      "+case=ring",
      "+case=bank_writes",
      "+case=reset_compute",
      "+case=reset_ring",
      "+case=reset_both",
      "+case=sample_valid"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/make_cases.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cranesbill_mis_func.sdc"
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
