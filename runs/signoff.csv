name,figure,value
taveta_dmb,bench_cycles,10704
taveta_dmb,bench_node_rate_milli,966
taveta_dmb,bench_node_rate_min_lane_milli,950
taveta_dmb,bench_records_per_beat_milli,2807
taveta_dmb,bench_steady_end_ns,3851
taveta_dmb,bench_steady_start_ns,1162
taveta_dmb,cell_area_um2,12175.6
taveta_dmb,core_area_um2,49970.3
taveta_dmb,die_area_um2,51160.1
taveta_dmb,excepted_endpoints,4
taveta_dmb,exceptions,8
taveta_dmb,hold_slack_ns,0.004912
taveta_dmb,max_delays_ns,1.06667
taveta_dmb,period_ns,1.06667
taveta_dmb,power_mw,138.696
taveta_dmb,setup_slack_ns,0.035838
taveta_dmb,synth_cells,74086
taveta_dmb,timed_endpoints,61266
taveta_dmb,wire_length_um,785008
taveta_dmb-eco1,bench_cycles,10704
taveta_dmb-eco1,bench_node_rate_milli,966
taveta_dmb-eco1,bench_node_rate_min_lane_milli,950
taveta_dmb-eco1,bench_records_per_beat_milli,2807
taveta_dmb-eco1,bench_steady_end_ns,3851
taveta_dmb-eco1,bench_steady_start_ns,1162
taveta_dmb-eco1,cell_area_um2,12188.2
taveta_dmb-eco1,core_area_um2,49970.3
taveta_dmb-eco1,die_area_um2,51160.1
taveta_dmb-eco1,excepted_endpoints,4
taveta_dmb-eco1,exceptions,8
taveta_dmb-eco1,hold_slack_ns,0.004222
taveta_dmb-eco1,max_delays_ns,1.06667
taveta_dmb-eco1,period_ns,1.06667
taveta_dmb-eco1,power_mw,138.743
taveta_dmb-eco1,setup_slack_ns,0.020634
taveta_dmb-eco1,synth_cells,73958
taveta_dmb-eco1,timed_endpoints,61282
taveta_dmb-eco1,wire_length_um,792127
taveta_dmb-eco2,bench_cycles,10541
taveta_dmb-eco2,bench_node_rate_milli,969
taveta_dmb-eco2,bench_node_rate_min_lane_milli,961
taveta_dmb-eco2,bench_records_per_beat_milli,2816
taveta_dmb-eco2,bench_steady_end_ns,3845
taveta_dmb-eco2,bench_steady_start_ns,1162
taveta_dmb-eco2,cell_area_um2,12213.1
taveta_dmb-eco2,core_area_um2,49970.3
taveta_dmb-eco2,die_area_um2,51160.1
taveta_dmb-eco2,excepted_endpoints,4
taveta_dmb-eco2,exceptions,8
taveta_dmb-eco2,hold_slack_ns,0.003293
taveta_dmb-eco2,max_delays_ns,1.06667
taveta_dmb-eco2,period_ns,1.06667
taveta_dmb-eco2,power_mw,139.323
taveta_dmb-eco2,setup_slack_ns,0.023543
taveta_dmb-eco2,synth_cells,74033
taveta_dmb-eco2,timed_endpoints,61490
taveta_dmb-eco2,wire_length_um,791347
