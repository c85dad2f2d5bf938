name,figure,value
iqc,bench_latency_cycles,13
iqc,bench_samples_per_kcycle,1000
iqc,cell_area_um2,810654
iqc,core_area_um2,2.3785e+06
iqc,die_area_um2,2.44503e+06
iqc,excepted_endpoints,12796
iqc,exceptions,10
iqc,hold_slack_ns,0.106129
iqc,max_delays_ns,6.667
iqc,period_ns,6.667
iqc,power_mw,53.6958
iqc,setup_slack_ns,0.264876
iqc,synth_cells,41044
iqc,timed_endpoints,36973
iqc,wire_length_um,2.93735e+06
