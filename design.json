{
  "top": "iqc",
  "files": [
    "build/eco12/rtl/iqc_pkg.sv",
    "build/eco12/rtl/iqc_sync.sv",
    "build/eco12/rtl/iqc_reset_sync.sv",
    "build/eco12/rtl/iqc_clock_gate.sv",
    "build/eco12/rtl/iqc_sram_256x48.sv",
    "build/eco12/rtl/iqc_sram_256x64.sv",
    "build/eco12/rtl/iqc_ingress.sv",
    "build/eco12/rtl/iqc_dc.sv",
    "build/eco12/rtl/iqc_wlc.sv",
    "build/eco12/rtl/iqc_nco.sv",
    "build/eco12/rtl/iqc_derotator.sv",
    "build/eco12/rtl/iqc_gi_corr.sv",
    "build/eco12/rtl/iqc_window.sv",
    "build/eco12/rtl/iqc_logger.sv",
    "build/eco12/rtl/iqc_cdc.sv",
    "build/eco12/rtl/iqc_apb.sv",
    "build/eco12/rtl/iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.3, "target_ns": 7.3},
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
      "+test=workload",
      "+test=dc_offset",
      "+test=missing_answer",
      "+test=core_reset",
      "+test=guard_change",
      "+test=freq_loop",
      "+test=apb_resets",
      "+test=fade +verilator+rand+reset+2",
      "+test=window_first",
      "+test=frame_gap",
      "+test=reset_sweep",
      "+test=adapt_default"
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
