name,figure,value
csb_bank,bench_event_latency_max_cycles,7
csb_bank,bench_event_latency_min_cycles,7
csb_bank,bench_events_per_cycle,7.978
csb_bank,bench_staleness_max_cycles,272
csb_bank,bench_worst_case_staleness_gap3_cycles,289
csb_bank,cell_area_um2,3528.36
csb_bank,cell_area_without_spares_um2,3511.56
csb_bank,core_area_um2,8794.54
csb_bank,die_area_um2,9010.44
csb_bank,excepted_endpoints,306
csb_bank,exceptions,8
csb_bank,hold_slack_ns,0.009117
csb_bank,max_delays_ns,14.833
csb_bank,period_ns,0.833
csb_bank,power_mw,27.6048
csb_bank,setup_slack_ns,0.017889
csb_bank,synth_cells,17501
csb_bank,timed_endpoints,21760
csb_bank,wire_length_um,159897
csb_bcast,bench_event_latency_max_cycles,7
csb_bcast,bench_event_latency_min_cycles,7
csb_bcast,bench_events_per_cycle,7.978
csb_bcast,bench_staleness_max_cycles,272
csb_bcast,bench_worst_case_staleness_gap3_cycles,289
csb_bcast,cell_area_um2,1638.09
csb_bcast,cell_area_without_spares_um2,1631.56
csb_bcast,core_area_um2,4541.67
csb_bcast,die_area_um2,4688.4
csb_bcast,excepted_endpoints,344
csb_bcast,exceptions,6
csb_bcast,hold_slack_ns,0.008772
csb_bcast,max_delays_ns,0.833
csb_bcast,period_ns,0.833
csb_bcast,power_mw,21.1028
csb_bcast,setup_slack_ns,0.02434
csb_bcast,synth_cells,8552
csb_bcast,timed_endpoints,11864
csb_bcast,wire_length_um,54623.9
mallet_csb,bench_event_latency_max_cycles,7
mallet_csb,bench_event_latency_min_cycles,7
mallet_csb,bench_events_per_cycle,7.978
mallet_csb,bench_staleness_max_cycles,272
mallet_csb,bench_worst_case_staleness_gap3_cycles,289
mallet_csb,cell_area_um2,4090.3
mallet_csb,cell_area_without_spares_um2,4017.52
mallet_csb,core_area_um2,79210.5
mallet_csb,die_area_um2,79824.8
mallet_csb,event_latency_spread_cycles,0
mallet_csb,excepted_endpoints,216
mallet_csb,exceptions,6
mallet_csb,hold_slack_ns,0.00589
mallet_csb,max_delays_ns,0.833
mallet_csb,period_ns,0.833
mallet_csb,power_mw,143.152
mallet_csb,setup_slack_ns,0.029986
mallet_csb,synth_cells,18145
mallet_csb,timed_endpoints,29646
mallet_csb,wire_length_um,376625
