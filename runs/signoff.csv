name,figure,value
sjs,bench_cycles,19480
sjs,bench_delta_cycles,1194
sjs,bench_latency_cycles,12
sjs,bench_mbist_cycles,10255
sjs,bench_slot_cycles,1038
sjs,bench_sweeps,10
sjs,cell_area_um2,457817
sjs,core_area_um2,1.66268e+06
sjs,die_area_um2,1.72066e+06
sjs,excepted_endpoints,5675
sjs,exceptions,6
sjs,hold_slack_ns,0.12007
sjs,max_delays_ns,27.685
sjs,period_ns,7.69
sjs,power_mw,35.3674
sjs,setup_slack_ns,0.272039
sjs,synth_cells,22902
sjs,timed_endpoints,23690
sjs,wire_length_um,1.87045e+06
