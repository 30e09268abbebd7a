name,figure,value
qiu,bench_feedback_cycles,4
qiu,bench_ipc,1.98
qiu,bench_queue_rate,1
qiu,cell_area_um2,567862
qiu,core_area_um2,3.08223e+06
qiu,die_area_um2,3.23963e+06
qiu,excepted_endpoints,5176
qiu,exceptions,14
qiu,hold_slack_ns,0.157215
qiu,max_delays_ns,8
qiu,period_ns,8.695
qiu,power_mw,15.5936
qiu,setup_slack_ns,0.849337
qiu,synth_cells,21439
qiu,timed_endpoints,25943
qiu,wire_length_um,2.18987e+06
qiu_140,bench_feedback_cycles,4
qiu_140,bench_ipc,1.98
qiu_140,bench_queue_rate,1
qiu_140,cell_area_um2,565206
qiu_140,core_area_um2,3.08223e+06
qiu_140,die_area_um2,3.23963e+06
qiu_140,excepted_endpoints,5176
qiu_140,exceptions,14
qiu_140,hold_slack_ns,0.145591
qiu_140,max_delays_ns,7
qiu_140,period_ns,7.142
qiu_140,power_mw,18.2611
qiu_140,setup_slack_ns,0.410547
qiu_140,synth_cells,21729
qiu_140,timed_endpoints,25943
qiu_140,wire_length_um,2.25035e+06
qiu_eco,bench_feedback_cycles,4
qiu_eco,bench_ipc,1.98
qiu_eco,bench_queue_rate,1
qiu_eco,cell_area_um2,567862
qiu_eco,core_area_um2,3.08223e+06
qiu_eco,die_area_um2,3.23963e+06
qiu_eco,excepted_endpoints,5176
qiu_eco,exceptions,14
qiu_eco,hold_slack_ns,0.157215
qiu_eco,max_delays_ns,8
qiu_eco,period_ns,8.695
qiu_eco,power_mw,15.5934
qiu_eco,setup_slack_ns,0.848301
qiu_eco,synth_cells,32635
qiu_eco,timed_endpoints,25943
qiu_eco,wire_length_um,2.19099e+06
qiu_eco_metal,bench_feedback_cycles,4
qiu_eco_metal,bench_ipc,1.98
qiu_eco_metal,bench_queue_rate,1
qiu_eco_metal,cell_area_um2,567862
qiu_eco_metal,core_area_um2,3.08223e+06
qiu_eco_metal,die_area_um2,3.23963e+06
qiu_eco_metal,excepted_endpoints,5176
qiu_eco_metal,exceptions,14
qiu_eco_metal,hold_slack_ns,0.156632
qiu_eco_metal,max_delays_ns,8
qiu_eco_metal,period_ns,8.695
qiu_eco_metal,power_mw,15.6052
qiu_eco_metal,setup_slack_ns,0.845485
qiu_eco_metal,synth_cells,21485
qiu_eco_metal,timed_endpoints,25957
qiu_eco_metal,wire_length_um,2.21813e+06
qiu_metal,bench_feedback_cycles,4
qiu_metal,bench_ipc,1.98
qiu_metal,bench_queue_rate,1
qiu_metal,cell_area_um2,567862
qiu_metal,core_area_um2,3.08223e+06
qiu_metal,die_area_um2,3.23963e+06
qiu_metal,excepted_endpoints,5176
qiu_metal,exceptions,14
qiu_metal,hold_slack_ns,0.156697
qiu_metal,max_delays_ns,8
qiu_metal,period_ns,8.695
qiu_metal,power_mw,15.6053
qiu_metal,setup_slack_ns,0.846515
qiu_metal,synth_cells,21485
qiu_metal,timed_endpoints,25957
qiu_metal,wire_length_um,2.21701e+06
