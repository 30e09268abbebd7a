name,figure,value
qiu,bench_feedback_cycles,4
qiu,bench_ipc,1.98
qiu,bench_queue_rate,1
qiu,cell_area_um2,525637
qiu,core_area_um2,3.08223e+06
qiu,die_area_um2,3.23963e+06
qiu,excepted_endpoints,5198
qiu,exceptions,14
qiu,hold_slack_ns,0.099013
qiu,max_delays_ns,8
qiu,period_ns,8.695
qiu,power_mw,13.9621
qiu,setup_slack_ns,0.792698
qiu,synth_cells,21160
qiu,timed_endpoints,26022
qiu,wire_length_um,2.28332e+06
qiu_140,bench_feedback_cycles,4
qiu_140,bench_ipc,1.98
qiu_140,bench_queue_rate,1
qiu_140,cell_area_um2,521096
qiu_140,core_area_um2,3.08223e+06
qiu_140,die_area_um2,3.23963e+06
qiu_140,excepted_endpoints,5198
qiu_140,exceptions,14
qiu_140,hold_slack_ns,0.099257
qiu_140,max_delays_ns,7
qiu_140,period_ns,7.142
qiu_140,power_mw,16.0913
qiu_140,setup_slack_ns,0.341181
qiu_140,synth_cells,21266
qiu_140,timed_endpoints,26022
qiu_140,wire_length_um,2.09987e+06
qiu_eco,bench_feedback_cycles,4
qiu_eco,bench_ipc,1.98
qiu_eco,bench_queue_rate,1
qiu_eco,cell_area_um2,525637
qiu_eco,core_area_um2,3.08223e+06
qiu_eco,die_area_um2,3.23963e+06
qiu_eco,excepted_endpoints,5198
qiu_eco,exceptions,14
qiu_eco,hold_slack_ns,0.098968
qiu_eco,max_delays_ns,8
qiu_eco,period_ns,8.695
qiu_eco,power_mw,13.9625
qiu_eco,setup_slack_ns,0.792651
qiu_eco,synth_cells,28297
qiu_eco,timed_endpoints,26022
qiu_eco,wire_length_um,2.28385e+06
qiu_eco_metal,bench_feedback_cycles,4
qiu_eco_metal,bench_ipc,1.98
qiu_eco_metal,bench_queue_rate,1
qiu_eco_metal,cell_area_um2,525637
qiu_eco_metal,core_area_um2,3.08223e+06
qiu_eco_metal,die_area_um2,3.23963e+06
qiu_eco_metal,excepted_endpoints,5198
qiu_eco_metal,exceptions,14
qiu_eco_metal,hold_slack_ns,0.099951
qiu_eco_metal,max_delays_ns,8
qiu_eco_metal,period_ns,8.695
qiu_eco_metal,power_mw,13.9803
qiu_eco_metal,setup_slack_ns,0.392975
qiu_eco_metal,synth_cells,21142
qiu_eco_metal,timed_endpoints,26036
qiu_eco_metal,wire_length_um,2.31427e+06
qiu_metal,bench_feedback_cycles,4
qiu_metal,bench_ipc,1.98
qiu_metal,bench_queue_rate,1
qiu_metal,cell_area_um2,525637
qiu_metal,core_area_um2,3.08223e+06
qiu_metal,die_area_um2,3.23963e+06
qiu_metal,excepted_endpoints,5198
qiu_metal,exceptions,14
qiu_metal,hold_slack_ns,0.100008
qiu_metal,max_delays_ns,8
qiu_metal,period_ns,8.695
qiu_metal,power_mw,13.9798
qiu_metal,setup_slack_ns,0.392975
qiu_metal,synth_cells,21142
qiu_metal,timed_endpoints,26036
qiu_metal,wire_length_um,2.31374e+06
qiu_q512,bench_feedback_cycles,4
qiu_q512,bench_ipc,1.98
qiu_q512,bench_queue_rate,1
qiu_q512,cell_area_um2,534355
qiu_q512,core_area_um2,3.94657e+06
qiu_q512,die_area_um2,4.12439e+06
qiu_q512,excepted_endpoints,5268
qiu_q512,exceptions,14
qiu_q512,hold_slack_ns,0.094653
qiu_q512,max_delays_ns,8
qiu_q512,period_ns,8.695
qiu_q512,power_mw,14.7071
qiu_q512,setup_slack_ns,0.604194
qiu_q512,synth_cells,21265
qiu_q512,timed_endpoints,26226
qiu_q512,wire_length_um,2.19761e+06
