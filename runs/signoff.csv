name,figure,value
sjs,bench_cycles,19480
sjs,bench_delta_cycles,1194
sjs,bench_latency_cycles,12
sjs,bench_mbist_cycles,10255
sjs,bench_slot_cycles,1038
sjs,bench_sweeps,10
sjs,cell_area_um2,464911
sjs,core_area_um2,1.66268e+06
sjs,die_area_um2,1.72066e+06
sjs,excepted_endpoints,5749
sjs,exceptions,6
sjs,hold_slack_ns,0.103152
sjs,max_delays_ns,27.685
sjs,period_ns,7.69
sjs,power_mw,32.5825
sjs,setup_slack_ns,0.31286
sjs,synth_cells,23410
sjs,timed_endpoints,23946
sjs,wire_length_um,1.92976e+06
