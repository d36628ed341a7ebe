name,figure,value
rxc_lane,bench_column_rotation_frags_per_kcycle,999
rxc_lane,bench_credit_return_cycles,8
rxc_lane,bench_lane_frags_per_kcycle,1000
rxc_lane,cell_area_um2,11473.3
rxc_lane,core_area_um2,28147.1
rxc_lane,die_area_um2,29768
rxc_lane,excepted_endpoints,0
rxc_lane,exceptions,2
rxc_lane,hold_slack_ns,0.004744
rxc_lane,period_ns,0.943
rxc_lane,power_mw,101.876
rxc_lane,setup_slack_ns,-0.01269
rxc_lane,synth_cells,60846
rxc_lane,timed_endpoints,64692
rxc_lane,wire_length_um,649631
rxc_lane-eco_a,bench_column_rotation_frags_per_kcycle,999
rxc_lane-eco_a,bench_credit_return_cycles,8
rxc_lane-eco_a,bench_lane_frags_per_kcycle,1000
rxc_lane-eco_a,bench_stall_between_released,1
rxc_lane-eco_a,bench_stall_short_released,0
rxc_lane-eco_a,cell_area_um2,11245.2
rxc_lane-eco_a,core_area_um2,28147.1
rxc_lane-eco_a,die_area_um2,29768
rxc_lane-eco_a,eco_changed_pct,0.127473
rxc_lane-eco_a,excepted_endpoints,0
rxc_lane-eco_a,exceptions,2
rxc_lane-eco_a,hold_slack_ns,0.008222
rxc_lane-eco_a,period_ns,0.943
rxc_lane-eco_a,power_mw,101.425
rxc_lane-eco_a,setup_slack_ns,-0.033523
rxc_lane-eco_a,synth_cells,59849
rxc_lane-eco_a,timed_endpoints,63950
rxc_lane-eco_a,wire_length_um,641364
rxc_top,bench_column_rotation_frags_per_kcycle,999
rxc_top,bench_credit_return_cycles,8
rxc_top,bench_lane_frags_per_kcycle,1000
rxc_top,cell_area_um2,8508.48
rxc_top,core_area_um2,176285
rxc_top,die_area_um2,181656
rxc_top,excepted_endpoints,740
rxc_top,exceptions,18
rxc_top,hold_slack_ns,-0.048087
rxc_top,max_delays_ns,0.9
rxc_top,period_ns,0.943
rxc_top,power_mw,87.854
rxc_top,setup_slack_ns,-0.314359
rxc_top,synth_cells,38950
rxc_top,timed_endpoints,45114
rxc_top,wire_length_um,1.45784e+06
rxc_top_eco,bench_column_rotation_frags_per_kcycle,999
rxc_top_eco,bench_credit_return_cycles,8
rxc_top_eco,bench_lane_frags_per_kcycle,1000
rxc_top_eco,bench_priority_mark_lane0_of_8,5
rxc_top_eco,bench_priority_round_robin_lane0_of_8,2
rxc_top_eco,cell_area_um2,8124.3
rxc_top_eco,core_area_um2,176285
rxc_top_eco,die_area_um2,181656
rxc_top_eco,eco_cells_added_and_moved,145
rxc_top_eco,excepted_endpoints,740
rxc_top_eco,exceptions,18
rxc_top_eco,hold_slack_ns,-0.028755
rxc_top_eco,max_delays_ns,0.9
rxc_top_eco,period_ns,0.943
rxc_top_eco,power_mw,87.7776
rxc_top_eco,setup_slack_ns,-0.34831
rxc_top_eco,synth_cells,52177
rxc_top_eco,timed_endpoints,45150
rxc_top_eco,wire_length_um,1.43756e+06
