name,figure,value
iqc,bench_latency_cycles,13
iqc,bench_samples_per_kcycle,1000
iqc,cell_area_um2,888925
iqc,core_area_um2,2.60083e+06
iqc,die_area_um2,2.67037e+06
iqc,excepted_endpoints,13550
iqc,exceptions,10
iqc,hold_slack_ns,0.012498
iqc,max_delays_ns,7.3
iqc,period_ns,7.3
iqc,power_mw,59.8604
iqc,setup_slack_ns,0.390897
iqc,synth_cells,49472
iqc,timed_endpoints,39063
iqc,wire_length_um,3.28717e+06
