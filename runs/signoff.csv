name,figure,value
qiu,bench_feedback_cycles,4
qiu,bench_ipc,1.98
qiu,bench_queue_rate,1
qiu,cell_area_um2,525779
qiu,core_area_um2,3.08223e+06
qiu,die_area_um2,3.23963e+06
qiu,excepted_endpoints,5180
qiu,exceptions,14
qiu,hold_slack_ns,0.062139
qiu,max_delays_ns,8
qiu,period_ns,8.695
qiu,power_mw,13.8707
qiu,setup_slack_ns,0.671481
qiu,synth_cells,21439
qiu,timed_endpoints,25945
qiu,wire_length_um,2.17966e+06
qiu_140,bench_feedback_cycles,4
qiu_140,bench_ipc,1.98
qiu_140,bench_queue_rate,1
qiu_140,cell_area_um2,522750
qiu_140,core_area_um2,3.08223e+06
qiu_140,die_area_um2,3.23963e+06
qiu_140,excepted_endpoints,5176
qiu_140,exceptions,14
qiu_140,hold_slack_ns,0.085207
qiu_140,max_delays_ns,7
qiu_140,period_ns,7.142
qiu_140,power_mw,16.349
qiu_140,setup_slack_ns,0.464144
qiu_140,synth_cells,21729
qiu_140,timed_endpoints,25943
qiu_140,wire_length_um,2.15634e+06
qiu_eco,bench_feedback_cycles,4
qiu_eco,bench_ipc,1.98
qiu_eco,bench_queue_rate,1
qiu_eco,cell_area_um2,525779
qiu_eco,core_area_um2,3.08223e+06
qiu_eco,die_area_um2,3.23963e+06
qiu_eco,excepted_endpoints,5180
qiu_eco,exceptions,14
qiu_eco,hold_slack_ns,0.062042
qiu_eco,max_delays_ns,8
qiu_eco,period_ns,8.695
qiu_eco,power_mw,13.8721
qiu_eco,setup_slack_ns,0.671481
qiu_eco,synth_cells,28672
qiu_eco,timed_endpoints,25945
qiu_eco,wire_length_um,2.1804e+06
qiu_eco_metal,bench_feedback_cycles,4
qiu_eco_metal,bench_ipc,1.98
qiu_eco_metal,bench_queue_rate,1
qiu_eco_metal,cell_area_um2,525779
qiu_eco_metal,core_area_um2,3.08223e+06
qiu_eco_metal,die_area_um2,3.23963e+06
qiu_eco_metal,excepted_endpoints,5180
qiu_eco_metal,exceptions,14
qiu_eco_metal,hold_slack_ns,0.061771
qiu_eco_metal,max_delays_ns,8
qiu_eco_metal,period_ns,8.695
qiu_eco_metal,power_mw,13.8837
qiu_eco_metal,setup_slack_ns,0.670119
qiu_eco_metal,synth_cells,21485
qiu_eco_metal,timed_endpoints,25959
qiu_eco_metal,wire_length_um,2.20916e+06
qiu_metal,bench_feedback_cycles,4
qiu_metal,bench_ipc,1.98
qiu_metal,bench_queue_rate,1
qiu_metal,cell_area_um2,525779
qiu_metal,core_area_um2,3.08223e+06
qiu_metal,die_area_um2,3.23963e+06
qiu_metal,excepted_endpoints,5180
qiu_metal,exceptions,14
qiu_metal,hold_slack_ns,0.06189
qiu_metal,max_delays_ns,8
qiu_metal,period_ns,8.695
qiu_metal,power_mw,13.8824
qiu_metal,setup_slack_ns,0.67182
qiu_metal,synth_cells,21485
qiu_metal,timed_endpoints,25959
qiu_metal,wire_length_um,2.20842e+06
qiu_q512,bench_feedback_cycles,4
qiu_q512,bench_ipc,1.98
qiu_q512,bench_queue_rate,1
qiu_q512,cell_area_um2,534646
qiu_q512,core_area_um2,3.94657e+06
qiu_q512,die_area_um2,4.12439e+06
qiu_q512,excepted_endpoints,5242
qiu_q512,exceptions,14
qiu_q512,hold_slack_ns,0.089922
qiu_q512,max_delays_ns,8
qiu_q512,period_ns,8.695
qiu_q512,power_mw,14.1965
qiu_q512,setup_slack_ns,0.696828
qiu_q512,synth_cells,21572
qiu_q512,timed_endpoints,26145
qiu_q512,wire_length_um,2.2318e+06
