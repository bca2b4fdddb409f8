name,figure,value
csb_bank,bench_event_latency_max_cycles,7
csb_bank,bench_event_latency_min_cycles,7
csb_bank,bench_events_per_cycle,7.976
csb_bank,bench_staleness_max_cycles,266
csb_bank,bench_worst_case_staleness_gap3_cycles,289
csb_bank,cell_area_um2,3520.15
csb_bank,cell_area_without_spares_um2,3503.35
csb_bank,core_area_um2,8794.54
csb_bank,die_area_um2,9010.44
csb_bank,excepted_endpoints,306
csb_bank,exceptions,8
csb_bank,hold_slack_ns,0.0091
csb_bank,max_delays_ns,14.833
csb_bank,period_ns,0.833
csb_bank,power_mw,27.4585
csb_bank,setup_slack_ns,0.018709
csb_bank,synth_cells,17468
csb_bank,timed_endpoints,21764
csb_bank,wire_length_um,157968
csb_bcast,bench_event_latency_max_cycles,7
csb_bcast,bench_event_latency_min_cycles,7
csb_bcast,bench_events_per_cycle,7.976
csb_bcast,bench_staleness_max_cycles,266
csb_bcast,bench_worst_case_staleness_gap3_cycles,289
csb_bcast,cell_area_um2,1631.87
csb_bcast,cell_area_without_spares_um2,1625.34
csb_bcast,core_area_um2,4541.67
csb_bcast,die_area_um2,4688.4
csb_bcast,excepted_endpoints,344
csb_bcast,exceptions,6
csb_bcast,hold_slack_ns,0.009786
csb_bcast,max_delays_ns,0.833
csb_bcast,period_ns,0.833
csb_bcast,power_mw,21.0256
csb_bcast,setup_slack_ns,0.02756
csb_bcast,synth_cells,8554
csb_bcast,timed_endpoints,11868
csb_bcast,wire_length_um,55738.8
mallet_csb,bench_event_latency_max_cycles,7
mallet_csb,bench_event_latency_min_cycles,7
mallet_csb,bench_events_per_cycle,7.976
mallet_csb,bench_staleness_max_cycles,266
mallet_csb,bench_worst_case_staleness_gap3_cycles,289
mallet_csb,cell_area_um2,4111.31
mallet_csb,cell_area_without_spares_um2,4038.53
mallet_csb,core_area_um2,79210.5
mallet_csb,die_area_um2,79824.8
mallet_csb,event_latency_spread_cycles,0
mallet_csb,excepted_endpoints,216
mallet_csb,exceptions,6
mallet_csb,hold_slack_ns,0.005129
mallet_csb,max_delays_ns,0.833
mallet_csb,period_ns,0.833
mallet_csb,power_mw,142.647
mallet_csb,setup_slack_ns,0.027706
mallet_csb,synth_cells,18131
mallet_csb,timed_endpoints,29650
mallet_csb,wire_length_um,381264
