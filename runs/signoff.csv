name,figure,value
taveta_dmb,bench_cycles,10702
taveta_dmb,bench_node_rate_milli,966
taveta_dmb,bench_node_rate_min_lane_milli,950
taveta_dmb,bench_records_per_beat_milli,2807
taveta_dmb,bench_steady_end_ns,3851
taveta_dmb,bench_steady_start_ns,1162
taveta_dmb,cell_area_um2,12324.5
taveta_dmb,core_area_um2,49970.3
taveta_dmb,die_area_um2,51160.1
taveta_dmb,excepted_endpoints,4
taveta_dmb,exceptions,8
taveta_dmb,hold_slack_ns,0.002905
taveta_dmb,max_delays_ns,1.06667
taveta_dmb,period_ns,1.06667
taveta_dmb,power_mw,139.19
taveta_dmb,setup_slack_ns,0.045249
taveta_dmb,synth_cells,73651
taveta_dmb,timed_endpoints,61258
taveta_dmb,wire_length_um,772969
