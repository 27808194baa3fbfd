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
sjs,excepted_endpoints,19
sjs,exceptions,6
sjs,hold_slack_ns,0.103152
sjs,max_delays_ns,7.685
sjs,period_ns,7.69
sjs,power_mw,32.5825
sjs,setup_slack_ns,0.31286
sjs,synth_cells,23410
sjs,timed_endpoints,23946
sjs,wire_length_um,1.92976e+06
sjs_c,bench_cycles,19480
sjs_c,bench_delta_cycles,1194
sjs_c,bench_latency_cycles,12
sjs_c,bench_mbist_cycles,10255
sjs_c,bench_slot_cycles,1038
sjs_c,bench_sweeps,10
sjs_c,cell_area_um2,463412
sjs_c,core_area_um2,1.53336e+06
sjs_c,die_area_um2,1.58974e+06
sjs_c,excepted_endpoints,19
sjs_c,exceptions,6
sjs_c,hold_slack_ns,0.106907
sjs_c,max_delays_ns,7.685
sjs_c,period_ns,7.69
sjs_c,power_mw,32.4568
sjs_c,setup_slack_ns,0.335986
sjs_c,synth_cells,23410
sjs_c,timed_endpoints,23940
sjs_c,wire_length_um,1.90364e+06
