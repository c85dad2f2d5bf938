{
  "top": "iqc",
  "files": [
    "rtl/iqc_pkg.sv",
    "rtl/iqc_sync.sv",
    "rtl/iqc_reset_sync.sv",
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_sram_256x48.sv",
    "rtl/iqc_sram_256x64.sv",
    "rtl/iqc_ingress.sv",
    "rtl/iqc_dc.sv",
    "rtl/iqc_wlc.sv",
    "rtl/iqc_nco.sv",
    "rtl/iqc_derotator.sv",
    "rtl/iqc_gi_corr.sv",
    "rtl/iqc_window.sv",
    "rtl/iqc_logger.sv",
    "rtl/iqc_cdc.sv",
    "rtl/iqc_apb.sv",
    "rtl/iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.667, "target_ns": 6.667},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "iqc_tb",
    "files": ["tb/iqc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "defines": ["FUNCTIONAL"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.667",
      "+test=dc_offset +period_ns=6.667",
      "+test=missing_answer +period_ns=6.667",
      "+test=core_reset +period_ns=6.667",
      "+test=guard_change +period_ns=6.667",
      "+test=freq_loop +period_ns=6.667",
      "+test=apb_resets +period_ns=6.667",
      "+test=fade +period_ns=6.667 +verilator+rand+reset+2",
      "+test=window_first +period_ns=6.667",
      "+test=frame_gap +period_ns=6.667",
      "+test=reset_sweep +period_ns=6.667",
      "+test=adapt_default +period_ns=6.667"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqc_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/iqc.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": ["Fault-Tolerant High-Performance Cordic Processors"]}
}
