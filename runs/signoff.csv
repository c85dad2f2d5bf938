name,figure,value
iqc,bench_latency_cycles,13
iqc,bench_samples_per_kcycle,1000
iqc,cell_area_um2,796716
iqc,core_area_um2,2.3785e+06
iqc,die_area_um2,2.44503e+06
iqc,excepted_endpoints,12796
iqc,exceptions,10
iqc,hold_slack_ns,0.097466
iqc,max_delays_ns,7.3
iqc,period_ns,7.3
iqc,power_mw,48.2476
iqc,setup_slack_ns,0.275251
iqc,synth_cells,40342
iqc,timed_endpoints,36973
iqc,wire_length_um,2.95544e+06
