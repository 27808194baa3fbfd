name,figure,value
sjs,bench_cycles,19480
sjs,bench_delta_cycles,1194
sjs,bench_latency_cycles,12
sjs,bench_mbist_cycles,10255
sjs,bench_slot_cycles,1038
sjs,bench_sweeps,10
sjs,cell_area_um2,447997
sjs,core_area_um2,1.66268e+06
sjs,die_area_um2,1.72066e+06
sjs,excepted_endpoints,5543
sjs,exceptions,6
sjs,hold_slack_ns,0.125934
sjs,max_delays_ns,24.35
sjs,period_ns,8.7
sjs,power_mw,31.3153
sjs,setup_slack_ns,0.397809
sjs,synth_cells,21713
sjs,timed_endpoints,23222
sjs,wire_length_um,1.93119e+06
sjs_eco,bench_cycles,19480
sjs_eco,bench_delta_cycles,1194
sjs_eco,bench_latency_cycles,12
sjs_eco,bench_mbist_cycles,10255
sjs_eco,bench_slot_cycles,1038
sjs_eco,bench_sweeps,10
sjs_eco,cell_area_um2,447997
sjs_eco,core_area_um2,1.66268e+06
sjs_eco,die_area_um2,1.72066e+06
sjs_eco,excepted_endpoints,5549
sjs_eco,exceptions,6
sjs_eco,hold_slack_ns,0.125934
sjs_eco,max_delays_ns,24.35
sjs_eco,period_ns,8.7
sjs_eco,power_mw,31.3224
sjs_eco,setup_slack_ns,0.397811
sjs_eco,synth_cells,21650
sjs_eco,timed_endpoints,23234
sjs_eco,wire_length_um,1.93265e+06
