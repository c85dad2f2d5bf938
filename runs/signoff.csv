name,figure,value
iqc,bench_latency_cycles,13
iqc,bench_samples_per_kcycle,1000
iqc,cell_area_um2,892179
iqc,core_area_um2,2.41954e+06
iqc,die_area_um2,2.48828e+06
iqc,excepted_endpoints,12976
iqc,exceptions,10
iqc,hold_slack_ns,0.087564
iqc,max_delays_ns,6.667
iqc,period_ns,6.667
iqc,power_mw,46.9982
iqc,setup_slack_ns,0.356297
iqc,synth_cells,42265
iqc,timed_endpoints,37582
iqc,wire_length_um,3.07919e+06
