name,figure,value
iqc,bench_latency_cycles,13
iqc,bench_samples_per_kcycle,1000
iqc,cell_area_um2,869700
iqc,core_area_um2,2.41954e+06
iqc,die_area_um2,2.48828e+06
iqc,excepted_endpoints,12986
iqc,exceptions,10
iqc,hold_slack_ns,0.119805
iqc,max_delays_ns,6.667
iqc,period_ns,6.667
iqc,power_mw,46.8094
iqc,setup_slack_ns,0.291167
iqc,synth_cells,41560
iqc,timed_endpoints,37583
iqc,wire_length_um,3.07802e+06
