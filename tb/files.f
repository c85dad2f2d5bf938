rtl/iqc_pkg.sv
rtl/iqc_sync.sv
rtl/iqc_reset_sync.sv
rtl/iqc_clock_gate.sv
rtl/iqc_sram_256x48.sv
rtl/iqc_sram_256x64.sv
rtl/iqc_ingress.sv
rtl/iqc_dc.sv
rtl/iqc_wlc.sv
rtl/iqc_nco.sv
rtl/iqc_derotator.sv
rtl/iqc_gi_corr.sv
rtl/iqc_window.sv
rtl/iqc_logger.sv
rtl/iqc_cdc.sv
rtl/iqc_apb.sv
rtl/iqc.sv
tb/iqc_tb.sv
