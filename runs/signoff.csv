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
