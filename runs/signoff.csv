name,figure,value
iqc,bench_latency_cycles,13
iqc,bench_samples_per_kcycle,1000
iqc,cell_area_um2,856406
iqc,core_area_um2,2.41954e+06
iqc,die_area_um2,2.48828e+06
iqc,excepted_endpoints,12812
iqc,exceptions,10
iqc,hold_slack_ns,0.116362
iqc,max_delays_ns,6.667
iqc,period_ns,6.667
iqc,power_mw,46.3347
iqc,setup_slack_ns,0.293035
iqc,synth_cells,41570
iqc,timed_endpoints,37073
iqc,wire_length_um,2.98647e+06
