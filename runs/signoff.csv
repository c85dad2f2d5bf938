name,figure,value
iqc,bench_latency_cycles,13
iqc,bench_samples_per_kcycle,1000
iqc,cell_area_um2,884021
iqc,core_area_um2,2.5901e+06
iqc,die_area_um2,2.6595e+06
iqc,excepted_endpoints,13500
iqc,exceptions,10
iqc,hold_slack_ns,0.03448
iqc,max_delays_ns,7.3
iqc,period_ns,7.3
iqc,power_mw,59.4966
iqc,setup_slack_ns,0.371861
iqc,synth_cells,49004
iqc,timed_endpoints,38910
iqc,wire_length_um,3.28084e+06
