{
  "top": "tusk_eq",
  "files": [
    "rtl/tusk_eq_sync.sv",
    "rtl/tusk_eq_reset_sync.sv",
    "rtl/tusk_eq_clock_gate.sv",
    "rtl/tusk_eq_sram_256x16.sv",
    "rtl/tusk_eq_sram_256x32.sv",
    "rtl/tusk_eq_sram_256x48.sv",
    "rtl/tusk_eq_sram_256x64.sv",
    "rtl/tusk_eq_multiplier.sv",
    "rtl/tusk_eq_divider.sv",
    "rtl/tusk_eq_engine_normalizer.sv",
    "rtl/tusk_eq_engine.sv",
    "rtl/tusk_eq_capture.sv",
    "rtl/tusk_eq_coefficients.sv",
    "rtl/tusk_eq_tap_converter.sv",
    "rtl/tusk_eq_sequencer.sv",
    "rtl/tusk_eq_cdc.sv",
    "rtl/tusk_eq_ahb.sv",
    "rtl/tusk_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tusk_eq_tb",
    "files": [
      "tb/tusk_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=stalls +seed=7",
      "+test=forgetting",
      "+test=saturate",
      "+test=busy",
      "+test=status",
      "+test=core_reset +seed=3",
      "+test=conversion_reset +seed=6",
      "+test=fabric_reset +seed=4",
      "+test=crossing +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tusk_eq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tusk_eq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
