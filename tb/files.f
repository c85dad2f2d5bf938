build/eco12/rtl/iqc_pkg.sv
build/eco12/rtl/iqc_sync.sv
build/eco12/rtl/iqc_reset_sync.sv
build/eco12/rtl/iqc_clock_gate.sv
build/eco12/rtl/iqc_sram_256x48.sv
build/eco12/rtl/iqc_sram_256x64.sv
build/eco12/rtl/iqc_ingress.sv
build/eco12/rtl/iqc_dc.sv
build/eco12/rtl/iqc_wlc.sv
build/eco12/rtl/iqc_nco.sv
build/eco12/rtl/iqc_derotator.sv
build/eco12/rtl/iqc_gi_corr.sv
build/eco12/rtl/iqc_window.sv
build/eco12/rtl/iqc_logger.sv
build/eco12/rtl/iqc_cdc.sv
build/eco12/rtl/iqc_apb.sv
build/eco12/rtl/iqc.sv
tb/iqc_tb.sv
