name,figure,value
pilotfish,bench_dwell_periods,64
pilotfish,bench_hypothesis_cycles,1020
pilotfish,bench_lanes,16
pilotfish,cell_area_um2,723347
pilotfish,core_area_um2,1.85048e+06
pilotfish,die_area_um2,1.87381e+06
pilotfish,excepted_endpoints,1092
pilotfish,exceptions,12
pilotfish,hold_slack_ns,0.043928
pilotfish,hypothesis_rate,1
pilotfish,max_delays_ns,57.142
pilotfish,period_ns,7.142
pilotfish,power_mw,43.5987
pilotfish,setup_slack_ns,0.742132
pilotfish,synth_cells,28963
pilotfish,timed_endpoints,43232
pilotfish,wire_length_um,2.42669e+06
pilotfish-eco,bench_dwell_periods,64
pilotfish-eco,bench_hypothesis_cycles,1020
pilotfish-eco,bench_lanes,16
pilotfish-eco,cell_area_um2,744980
pilotfish-eco,core_area_um2,1.85048e+06
pilotfish-eco,die_area_um2,1.87381e+06
pilotfish-eco,excepted_endpoints,1158
pilotfish-eco,exceptions,12
pilotfish-eco,hold_slack_ns,0.042814
pilotfish-eco,hypothesis_rate,1
pilotfish-eco,max_delays_ns,57.142
pilotfish-eco,period_ns,7.142
pilotfish-eco,power_mw,43.6328
pilotfish-eco,setup_slack_ns,0.353481
pilotfish-eco,synth_cells,29229
pilotfish-eco,timed_endpoints,43425
pilotfish-eco,wire_length_um,2.5447e+06
pilotfish-respin,bench_dwell_periods,64
pilotfish-respin,bench_hypothesis_cycles,1020
pilotfish-respin,bench_lanes,16
pilotfish-respin,cell_area_um2,744980
pilotfish-respin,core_area_um2,1.85048e+06
pilotfish-respin,die_area_um2,1.87381e+06
pilotfish-respin,excepted_endpoints,1158
pilotfish-respin,exceptions,12
pilotfish-respin,hold_slack_ns,0.042827
pilotfish-respin,hypothesis_rate,1
pilotfish-respin,max_delays_ns,57.142
pilotfish-respin,period_ns,7.142
pilotfish-respin,power_mw,43.6328
pilotfish-respin,setup_slack_ns,0.340219
pilotfish-respin,synth_cells,29237
pilotfish-respin,timed_endpoints,43425
pilotfish-respin,wire_length_um,2.54502e+06
pilotfish_160,bench_dwell_periods,64
pilotfish_160,bench_hypothesis_cycles,1020
pilotfish_160,bench_lanes,16
pilotfish_160,cell_area_um2,749371
pilotfish_160,core_area_um2,1.85048e+06
pilotfish_160,die_area_um2,1.87381e+06
pilotfish_160,excepted_endpoints,1164
pilotfish_160,exceptions,12
pilotfish_160,hold_slack_ns,0.049206
pilotfish_160,hypothesis_rate,1
pilotfish_160,max_delays_ns,56.25
pilotfish_160,period_ns,6.25
pilotfish_160,power_mw,30.1745
pilotfish_160,setup_slack_ns,0.607451
pilotfish_160,synth_cells,29510
pilotfish_160,timed_endpoints,41794
pilotfish_160,wire_length_um,2.47057e+06
pilotfish_180,bench_dwell_periods,64
pilotfish_180,bench_hypothesis_cycles,1020
pilotfish_180,bench_lanes,16
pilotfish_180,cell_area_um2,758200
pilotfish_180,core_area_um2,1.85048e+06
pilotfish_180,die_area_um2,1.87381e+06
pilotfish_180,excepted_endpoints,1162
pilotfish_180,exceptions,12
pilotfish_180,hold_slack_ns,0.036593
pilotfish_180,hypothesis_rate,1
pilotfish_180,max_delays_ns,55.555
pilotfish_180,period_ns,5.555
pilotfish_180,power_mw,32.6956
pilotfish_180,setup_slack_ns,0.176532
pilotfish_180,synth_cells,29601
pilotfish_180,timed_endpoints,41804
pilotfish_180,wire_length_um,2.45236e+06
pilotfish_l12,bench_dwell_periods,64
pilotfish_l12,bench_hypothesis_cycles,1360
pilotfish_l12,bench_lanes,12
pilotfish_l12,cell_area_um2,667411
pilotfish_l12,core_area_um2,1.70434e+06
pilotfish_l12,die_area_um2,1.72674e+06
pilotfish_l12,excepted_endpoints,1158
pilotfish_l12,exceptions,12
pilotfish_l12,hold_slack_ns,0.049302
pilotfish_l12,hypothesis_rate,1
pilotfish_l12,max_delays_ns,56.25
pilotfish_l12,period_ns,6.25
pilotfish_l12,power_mw,24.83
pilotfish_l12,setup_slack_ns,0.523976
pilotfish_l12,synth_cells,26519
pilotfish_l12,timed_endpoints,37218
pilotfish_l12,wire_length_um,2.12703e+06
pilotfish_rb512,bench_dwell_periods,64
pilotfish_rb512,bench_hypothesis_cycles,1020
pilotfish_rb512,bench_lanes,16
pilotfish_rb512,cell_area_um2,755173
pilotfish_rb512,core_area_um2,1.94105e+06
pilotfish_rb512,die_area_um2,1.96494e+06
pilotfish_rb512,excepted_endpoints,1430
pilotfish_rb512,exceptions,16
pilotfish_rb512,hold_slack_ns,0.048661
pilotfish_rb512,hypothesis_rate,1
pilotfish_rb512,max_delays_ns,56.25
pilotfish_rb512,multicycles,3
pilotfish_rb512,period_ns,6.25
pilotfish_rb512,power_mw,30.6111
pilotfish_rb512,setup_slack_ns,0.397338
pilotfish_rb512,synth_cells,29763
pilotfish_rb512,timed_endpoints,42246
pilotfish_rb512,wire_length_um,2.48661e+06
