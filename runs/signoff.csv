name,figure,value
sjs,bench_cycles,19480
sjs,bench_delta_cycles,1194
sjs,bench_latency_cycles,12
sjs,bench_slot_cycles,1038
sjs,bench_sweeps,10
sjs,cell_area_um2,408969
sjs,core_area_um2,1.66268e+06
sjs,die_area_um2,1.72066e+06
sjs,excepted_endpoints,5294
sjs,exceptions,5
sjs,hold_slack_ns,0.07979
sjs,max_delays_ns,4.35
sjs,period_ns,8.7
sjs,power_mw,29.6484
sjs,setup_slack_ns,0.098305
sjs,synth_cells,19854
sjs,timed_endpoints,20726
sjs,wire_length_um,1.75319e+06
