{
  "top": "cranesbill_mis",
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
    "build/eco/rtl/cranesbill_mis.sv"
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
      "build/eco/tb/cranesbill_mis_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco"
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
  "model": "build/eco/model/make_cases.py",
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
