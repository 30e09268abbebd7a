name,figure,value
qiu,bench_feedback_cycles,4
qiu,bench_ipc,1.98
qiu,bench_queue_rate,1
qiu,cell_area_um2,487665
qiu,core_area_um2,2.82566e+06
qiu,die_area_um2,2.97644e+06
qiu,excepted_endpoints,4664
qiu,exceptions,14
qiu,hold_slack_ns,0.062848
qiu,max_delays_ns,8
qiu,period_ns,8.695
qiu,power_mw,12.6496
qiu,setup_slack_ns,1.31842
qiu,synth_cells,19851
qiu,timed_endpoints,23761
qiu,wire_length_um,1.91493e+06
