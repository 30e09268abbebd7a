name,figure,value
qiu,bench_feedback_cycles,4
qiu,bench_ipc,1.98
qiu,bench_queue_rate,1
qiu,cell_area_um2,525848
qiu,core_area_um2,3.08223e+06
qiu,die_area_um2,3.23963e+06
qiu,excepted_endpoints,4908
qiu,exceptions,14
qiu,hold_slack_ns,0.047695
qiu,max_delays_ns,8
qiu,period_ns,8.695
qiu,power_mw,14.0516
qiu,setup_slack_ns,1.10369
qiu,synth_cells,21439
qiu,timed_endpoints,25407
qiu,wire_length_um,2.11916e+06
qiu_140,bench_feedback_cycles,4
qiu_140,bench_ipc,1.98
qiu_140,bench_queue_rate,1
qiu_140,cell_area_um2,552133
qiu_140,core_area_um2,3.08223e+06
qiu_140,die_area_um2,3.23963e+06
qiu_140,excepted_endpoints,4908
qiu_140,exceptions,14
qiu_140,hold_slack_ns,0.173392
qiu_140,max_delays_ns,7
qiu_140,period_ns,7.142
qiu_140,power_mw,16.6799
qiu_140,setup_slack_ns,0.284711
qiu_140,synth_cells,21729
qiu_140,timed_endpoints,25407
qiu_140,wire_length_um,2.14031e+06
qiu_eco,bench_feedback_cycles,4
qiu_eco,bench_ipc,1.98
qiu_eco,bench_queue_rate,1
qiu_eco,cell_area_um2,525848
qiu_eco,core_area_um2,3.08223e+06
qiu_eco,die_area_um2,3.23963e+06
qiu_eco,excepted_endpoints,4908
qiu_eco,exceptions,14
qiu_eco,hold_slack_ns,0.047582
qiu_eco,max_delays_ns,8
qiu_eco,period_ns,8.695
qiu_eco,power_mw,14.0521
qiu_eco,setup_slack_ns,1.10207
qiu_eco,synth_cells,28802
qiu_eco,timed_endpoints,25407
qiu_eco,wire_length_um,2.11955e+06
