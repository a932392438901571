name,figure,value
hma_chan,bench_accumulate_end_ns,78552.8
hma_chan,bench_accumulate_start_ns,10596.8
hma_chan,bench_cycles,7000
hma_chan,cell_area_um2,374440
hma_chan,core_area_um2,2.68124e+06
hma_chan,die_area_um2,2.71003e+06
hma_chan,excepted_endpoints,0
hma_chan,exceptions,4
hma_chan,hold_slack_ns,0.040723
hma_chan,period_ns,9.7087
hma_chan,power_mw,45.9078
hma_chan,setup_slack_ns,1.22459
hma_chan,synth_cells,18729
hma_chan,timed_endpoints,17964
hma_chan,wire_length_um,1.16605e+06
hma_chan-bist,bench_accumulate_end_ns,70372.9
hma_chan-bist,bench_accumulate_start_ns,9500.9
hma_chan-bist,bench_cycles,7000
hma_chan-bist,cell_area_um2,417136
hma_chan-bist,core_area_um2,2.68124e+06
hma_chan-bist,die_area_um2,2.71003e+06
hma_chan-bist,excepted_endpoints,0
hma_chan-bist,exceptions,4
hma_chan-bist,hold_slack_ns,0.092932
hma_chan-bist,period_ns,8.6956
hma_chan-bist,power_mw,30.5599
hma_chan-bist,setup_slack_ns,0.071447
hma_chan-bist,synth_cells,19943
hma_chan-bist,timed_endpoints,21038
hma_chan-bist,wire_length_um,1.31141e+06
hma_chan-fast,bench_accumulate_end_ns,70364.2
hma_chan-fast,bench_accumulate_start_ns,9492.2
hma_chan-fast,bench_cycles,7000
hma_chan-fast,cell_area_um2,388831
hma_chan-fast,core_area_um2,2.68124e+06
hma_chan-fast,die_area_um2,2.71003e+06
hma_chan-fast,excepted_endpoints,0
hma_chan-fast,exceptions,4
hma_chan-fast,hold_slack_ns,0.034452
hma_chan-fast,period_ns,8.6956
hma_chan-fast,power_mw,55.6137
hma_chan-fast,setup_slack_ns,0.280914
hma_chan-fast,synth_cells,18888
hma_chan-fast,timed_endpoints,18348
hma_chan-fast,wire_length_um,1.12486e+06
hma_chan-lp,bench_accumulate_end_ns,70364.2
hma_chan-lp,bench_accumulate_start_ns,9492.2
hma_chan-lp,bench_cycles,7000
hma_chan-lp,cell_area_um2,383326
hma_chan-lp,core_area_um2,2.68124e+06
hma_chan-lp,die_area_um2,2.71003e+06
hma_chan-lp,excepted_endpoints,0
hma_chan-lp,exceptions,4
hma_chan-lp,hold_slack_ns,0.120869
hma_chan-lp,period_ns,8.6956
hma_chan-lp,power_mw,30.6423
hma_chan-lp,setup_slack_ns,0.270711
hma_chan-lp,synth_cells,18918
hma_chan-lp,timed_endpoints,18420
hma_chan-lp,wire_length_um,1.16272e+06
hma_top,bench_accumulate_end_ns,83367.4
hma_top,bench_accumulate_start_ns,25119.5
hma_top,bench_cycles,6000
hma_top,bench_idle_end_ns,72018.8
hma_top,bench_idle_start_ns,23478.8
hma_top,bench_readout_latency_cycles,18
hma_top,bench_samples_per_cycle,1
hma_top,cell_area_um2,480733
hma_top,core_area_um2,1.46718e+07
hma_top,die_area_um2,1.48366e+07
hma_top,excepted_endpoints,32
hma_top,exceptions,18
hma_top,hold_slack_ns,0.109927
hma_top,max_delays_ns,47.1261
hma_top,period_ns,9.7087
hma_top,power_mw,249.744
hma_top,setup_slack_ns,0.92402
hma_top,synth_cells,18311
hma_top,timed_endpoints,22162
hma_top,wire_length_um,3.73978e+06
hma_top-bist,bench_accumulate_end_ns,74694.3
hma_top-bist,bench_accumulate_start_ns,22518.3
hma_top-bist,bench_cycles,6000
hma_top-bist,bench_idle_end_ns,64528.7
hma_top-bist,bench_idle_start_ns,21048.7
hma_top-bist,bench_readout_latency_cycles,18
hma_top-bist,bench_samples_per_cycle,1
hma_top-bist,cell_area_um2,531960
hma_top-bist,core_area_um2,1.46718e+07
hma_top-bist,die_area_um2,1.48366e+07
hma_top-bist,excepted_endpoints,24
hma_top-bist,exceptions,18
hma_top-bist,hold_slack_ns,0.117923
hma_top-bist,max_delays_ns,44.0868
hma_top-bist,period_ns,8.6956
hma_top-bist,power_mw,174.01
hma_top-bist,setup_slack_ns,0.203641
hma_top-bist,synth_cells,20168
hma_top-bist,timed_endpoints,24532
hma_top-bist,wire_length_um,3.86229e+06
hma_top-eco,bench_accumulate_end_ns,83367.4
hma_top-eco,bench_accumulate_start_ns,25119.5
hma_top-eco,bench_cycles,6000
hma_top-eco,bench_idle_end_ns,72018.8
hma_top-eco,bench_idle_start_ns,23478.8
hma_top-eco,bench_readout_latency_cycles,18
hma_top-eco,bench_samples_per_cycle,1
hma_top-eco,cell_area_um2,481235
hma_top-eco,core_area_um2,1.46718e+07
hma_top-eco,die_area_um2,1.48366e+07
hma_top-eco,excepted_endpoints,32
hma_top-eco,exceptions,18
hma_top-eco,hold_slack_ns,0.109927
hma_top-eco,max_delays_ns,47.1261
hma_top-eco,period_ns,9.7087
hma_top-eco,power_mw,249.746
hma_top-eco,setup_slack_ns,0.92402
hma_top-eco,synth_cells,18264
hma_top-eco,timed_endpoints,22162
hma_top-eco,wire_length_um,3.74273e+06
hma_top-fast,bench_accumulate_end_ns,74676.9
hma_top-fast,bench_accumulate_start_ns,22500.9
hma_top-fast,bench_cycles,6000
hma_top-fast,bench_idle_end_ns,64511.3
hma_top-fast,bench_idle_start_ns,21031.3
hma_top-fast,bench_readout_latency_cycles,18
hma_top-fast,bench_samples_per_cycle,1
hma_top-fast,cell_area_um2,471294
hma_top-fast,core_area_um2,1.46718e+07
hma_top-fast,die_area_um2,1.48366e+07
hma_top-fast,excepted_endpoints,32
hma_top-fast,exceptions,18
hma_top-fast,hold_slack_ns,0.104457
hma_top-fast,max_delays_ns,44.0868
hma_top-fast,period_ns,8.6956
hma_top-fast,power_mw,295.206
hma_top-fast,setup_slack_ns,0.257082
hma_top-fast,synth_cells,17923
hma_top-fast,timed_endpoints,21426
hma_top-fast,wire_length_um,3.66273e+06
hma_top-lp,bench_accumulate_end_ns,74676.9
hma_top-lp,bench_accumulate_start_ns,22500.9
hma_top-lp,bench_cycles,6000
hma_top-lp,bench_idle_end_ns,64511.3
hma_top-lp,bench_idle_start_ns,21031.3
hma_top-lp,bench_readout_latency_cycles,18
hma_top-lp,bench_samples_per_cycle,1
hma_top-lp,cell_area_um2,476746
hma_top-lp,core_area_um2,1.46718e+07
hma_top-lp,die_area_um2,1.48366e+07
hma_top-lp,excepted_endpoints,32
hma_top-lp,exceptions,18
hma_top-lp,hold_slack_ns,0.103649
hma_top-lp,max_delays_ns,44.0868
hma_top-lp,period_ns,8.6956
hma_top-lp,power_mw,173.687
hma_top-lp,setup_slack_ns,0.08121
hma_top-lp,synth_cells,18041
hma_top-lp,timed_endpoints,21486
hma_top-lp,wire_length_um,3.65979e+06
hma_top-metal,bench_accumulate_end_ns,83367.4
hma_top-metal,bench_accumulate_start_ns,25119.5
hma_top-metal,bench_cycles,6000
hma_top-metal,bench_idle_end_ns,72018.8
hma_top-metal,bench_idle_start_ns,23478.8
hma_top-metal,bench_readout_latency_cycles,18
hma_top-metal,bench_samples_per_cycle,1
hma_top-metal,cell_area_um2,481235
hma_top-metal,core_area_um2,1.46718e+07
hma_top-metal,die_area_um2,1.48366e+07
hma_top-metal,excepted_endpoints,32
hma_top-metal,exceptions,18
hma_top-metal,hold_slack_ns,0.109927
hma_top-metal,max_delays_ns,47.1261
hma_top-metal,period_ns,9.7087
hma_top-metal,power_mw,249.746
hma_top-metal,setup_slack_ns,0.92402
hma_top-metal,synth_cells,18291
hma_top-metal,timed_endpoints,22162
hma_top-metal,wire_length_um,3.74273e+06
