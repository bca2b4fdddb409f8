name,figure,value
csb_bank,bench_event_latency_max_cycles,7
csb_bank,bench_event_latency_min_cycles,7
csb_bank,bench_events_per_cycle,7.967
csb_bank,bench_staleness_max_cycles,268
csb_bank,bench_worst_case_staleness_gap3_cycles,289
csb_bank,cell_area_um2,3471.22
csb_bank,cell_area_without_spares_um2,3454.42
csb_bank,core_area_um2,8794.54
csb_bank,die_area_um2,9010.44
csb_bank,excepted_endpoints,306
csb_bank,exceptions,8
csb_bank,hold_slack_ns,0.005216
csb_bank,max_delays_ns,14.941
csb_bank,period_ns,0.941
csb_bank,power_mw,24.4088
csb_bank,setup_slack_ns,0.01949
csb_bank,synth_cells,17735
csb_bank,timed_endpoints,21764
csb_bank,wire_length_um,158530
csb_bcast,bench_event_latency_max_cycles,7
csb_bcast,bench_event_latency_min_cycles,7
csb_bcast,bench_events_per_cycle,7.967
csb_bcast,bench_staleness_max_cycles,268
csb_bcast,bench_worst_case_staleness_gap3_cycles,289
csb_bcast,cell_area_um2,1622.05
csb_bcast,cell_area_without_spares_um2,1615.52
csb_bcast,core_area_um2,4541.67
csb_bcast,die_area_um2,4688.4
csb_bcast,excepted_endpoints,344
csb_bcast,exceptions,6
csb_bcast,hold_slack_ns,0.008327
csb_bcast,max_delays_ns,0.941
csb_bcast,period_ns,0.941
csb_bcast,power_mw,19.3953
csb_bcast,setup_slack_ns,0.022457
csb_bcast,synth_cells,8577
csb_bcast,timed_endpoints,11868
csb_bcast,wire_length_um,55458.5
csb_bcast_eco,bench_event_latency_max_cycles,7
csb_bcast_eco,bench_event_latency_min_cycles,7
csb_bcast_eco,bench_events_per_cycle,7.967
csb_bcast_eco,bench_staleness_max_cycles,268
csb_bcast_eco,bench_worst_case_staleness_gap3_cycles,289
csb_bcast_eco,cell_area_um2,1622.05
csb_bcast_eco,core_area_um2,4541.67
csb_bcast_eco,die_area_um2,4688.4
csb_bcast_eco,excepted_endpoints,344
csb_bcast_eco,exceptions,6
csb_bcast_eco,hold_slack_ns,0.008327
csb_bcast_eco,max_delays_ns,0.941
csb_bcast_eco,period_ns,0.941
csb_bcast_eco,power_mw,19.2231
csb_bcast_eco,setup_slack_ns,0.021734
csb_bcast_eco,synth_cells,8574
csb_bcast_eco,timed_endpoints,11868
csb_bcast_eco,wire_length_um,55532.8
mallet_csb,bench_event_latency_max_cycles,7
mallet_csb,bench_event_latency_min_cycles,7
mallet_csb,bench_events_per_cycle,7.967
mallet_csb,bench_staleness_max_cycles,268
mallet_csb,bench_worst_case_staleness_gap3_cycles,289
mallet_csb,cell_area_um2,4069.9
mallet_csb,cell_area_without_spares_um2,3997.12
mallet_csb,core_area_um2,79210.5
mallet_csb,die_area_um2,79824.8
mallet_csb,event_latency_spread_cycles,0
mallet_csb,excepted_endpoints,216
mallet_csb,exceptions,6
mallet_csb,hold_slack_ns,0.006253
mallet_csb,max_delays_ns,0.941
mallet_csb,period_ns,0.941
mallet_csb,power_mw,127.18
mallet_csb,setup_slack_ns,0.049574
mallet_csb,synth_cells,18106
mallet_csb,timed_endpoints,29650
mallet_csb,wire_length_um,380771
mallet_csb_eco,bench_event_latency_max_cycles,7
mallet_csb_eco,bench_event_latency_min_cycles,7
mallet_csb_eco,bench_events_per_cycle,7.967
mallet_csb_eco,bench_staleness_max_cycles,268
mallet_csb_eco,bench_worst_case_staleness_gap3_cycles,289
mallet_csb_eco,cell_area_um2,4069.9
mallet_csb_eco,core_area_um2,79210.5
mallet_csb_eco,die_area_um2,79824.8
mallet_csb_eco,event_latency_spread_cycles,0
mallet_csb_eco,excepted_endpoints,216
mallet_csb_eco,exceptions,6
mallet_csb_eco,hold_slack_ns,0.006253
mallet_csb_eco,max_delays_ns,0.941
mallet_csb_eco,period_ns,0.941
mallet_csb_eco,power_mw,127.009
mallet_csb_eco,setup_slack_ns,0.049574
mallet_csb_eco,synth_cells,18078
mallet_csb_eco,timed_endpoints,29650
mallet_csb_eco,wire_length_um,380874
