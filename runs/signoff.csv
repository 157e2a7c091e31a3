name,figure,value
wfu,bench_divergent_merge_rate,1
wfu,bench_fresh_pc_divergent_merge_rate,0.937
wfu,bench_fresh_pc_uniform_merge_rate,0.924
wfu,bench_issue_rate,1
wfu,bench_set_drain_cycles,4
wfu,bench_uniform_merge_rate,1
wfu,bench_virus_direct_issues,0
wfu,bench_virus_issue_rate,1
wfu,bench_virus_merge_rate,1
wfu,bench_virus_min_live_pools,126
wfu,bench_virus_window_end_ns,2704.2
wfu,bench_virus_window_start_ns,482.2
wfu,cell_area_um2,7090.49
wfu,core_area_um2,15459.5
wfu,die_area_um2,16574.5
wfu,excepted_endpoints,1652
wfu,exceptions,15
wfu,hold_slack_ns,0.008784
wfu,max_delays_ns,1.111
wfu,period_ns,1.111
wfu,power_mw,61.5029
wfu,setup_slack_ns,0.03252
wfu,synth_cells,44048
wfu,timed_endpoints,35374
wfu,wire_length_um,338127
wfu_1ghz,bench_divergent_merge_rate,1
wfu_1ghz,bench_fresh_pc_divergent_merge_rate,1
wfu_1ghz,bench_fresh_pc_uniform_merge_rate,1
wfu_1ghz,bench_issue_rate,1
wfu_1ghz,bench_level2_release_cycles,3
wfu_1ghz,bench_random_release_idle_cycles,0
wfu_1ghz,bench_set_drain_cycles,4
wfu_1ghz,bench_subgroup_release_cycles,8
wfu_1ghz,bench_uniform_merge_rate,1
wfu_1ghz,bench_virus_direct_issues,0
wfu_1ghz,bench_virus_issue_rate,1
wfu_1ghz,bench_virus_merge_rate,1
wfu_1ghz,bench_virus_min_live_pools,126
wfu_1ghz,bench_virus_window_end_ns,2437
wfu_1ghz,bench_virus_window_start_ns,437
wfu_1ghz,cell_area_um2,8456.09
wfu_1ghz,core_area_um2,15459.5
wfu_1ghz,die_area_um2,16574.5
wfu_1ghz,excepted_endpoints,1784
wfu_1ghz,exceptions,15
wfu_1ghz,hold_slack_ns,0.008713
wfu_1ghz,max_delays_ns,1
wfu_1ghz,period_ns,1
wfu_1ghz,power_mw,65.6594
wfu_1ghz,setup_slack_ns,0.026472
wfu_1ghz,synth_cells,51687
wfu_1ghz,timed_endpoints,31696
wfu_1ghz,wire_length_um,445890
wfu_compact,bench_divergent_merge_rate,1
wfu_compact,bench_fresh_pc_divergent_merge_rate,1
wfu_compact,bench_fresh_pc_uniform_merge_rate,1
wfu_compact,bench_issue_rate,1
wfu_compact,bench_level2_release_cycles,3
wfu_compact,bench_random_release_idle_cycles,0
wfu_compact,bench_set_drain_cycles,4
wfu_compact,bench_subgroup_release_cycles,8
wfu_compact,bench_uniform_merge_rate,1
wfu_compact,bench_virus_direct_issues,0
wfu_compact,bench_virus_issue_rate,1
wfu_compact,bench_virus_merge_rate,1
wfu_compact,bench_virus_min_live_pools,126
wfu_compact,bench_virus_window_end_ns,2704.2
wfu_compact,bench_virus_window_start_ns,482.2
wfu_compact,cell_area_um2,8323.28
wfu_compact,core_area_um2,12940
wfu_compact,die_area_um2,13961.8
wfu_compact,excepted_endpoints,1788
wfu_compact,exceptions,15
wfu_compact,hold_slack_ns,0.009659
wfu_compact,max_delays_ns,1.111
wfu_compact,period_ns,1.111
wfu_compact,power_mw,58.6533
wfu_compact,setup_slack_ns,0.028004
wfu_compact,synth_cells,52858
wfu_compact,timed_endpoints,32394
wfu_compact,wire_length_um,401741
wfu_compact_eco1,bench_divergent_merge_rate,1
wfu_compact_eco1,bench_fresh_pc_divergent_merge_rate,0.937
wfu_compact_eco1,bench_fresh_pc_uniform_merge_rate,0.924
wfu_compact_eco1,bench_issue_rate,1
wfu_compact_eco1,bench_set_drain_cycles,4
wfu_compact_eco1,bench_uniform_merge_rate,1
wfu_compact_eco1,bench_virus_direct_issues,0
wfu_compact_eco1,bench_virus_issue_rate,1
wfu_compact_eco1,bench_virus_merge_rate,1
wfu_compact_eco1,bench_virus_min_live_pools,126
wfu_compact_eco1,bench_virus_window_end_ns,2704.2
wfu_compact_eco1,bench_virus_window_start_ns,482.2
wfu_compact_eco1,cell_area_um2,7097.33
wfu_compact_eco1,core_area_um2,12940
wfu_compact_eco1,die_area_um2,13961.8
wfu_compact_eco1,excepted_endpoints,1788
wfu_compact_eco1,exceptions,15
wfu_compact_eco1,hold_slack_ns,0.009957
wfu_compact_eco1,max_delays_ns,1.111
wfu_compact_eco1,period_ns,1.111
wfu_compact_eco1,power_mw,58.9994
wfu_compact_eco1,setup_slack_ns,0.024503
wfu_compact_eco1,synth_cells,44275
wfu_compact_eco1,timed_endpoints,35694
wfu_compact_eco1,wire_length_um,337289
wfu_eco1,bench_divergent_merge_rate,1
wfu_eco1,bench_fresh_pc_divergent_merge_rate,0.937
wfu_eco1,bench_fresh_pc_uniform_merge_rate,0.924
wfu_eco1,bench_issue_rate,1
wfu_eco1,bench_set_drain_cycles,4
wfu_eco1,bench_uniform_merge_rate,1
wfu_eco1,bench_virus_direct_issues,0
wfu_eco1,bench_virus_issue_rate,1
wfu_eco1,bench_virus_merge_rate,1
wfu_eco1,bench_virus_min_live_pools,126
wfu_eco1,bench_virus_window_end_ns,2704.2
wfu_eco1,bench_virus_window_start_ns,482.2
wfu_eco1,cell_area_um2,7118.22
wfu_eco1,core_area_um2,15459.5
wfu_eco1,die_area_um2,16574.5
wfu_eco1,excepted_endpoints,1784
wfu_eco1,exceptions,15
wfu_eco1,hold_slack_ns,0.008784
wfu_eco1,max_delays_ns,1.111
wfu_eco1,period_ns,1.111
wfu_eco1,power_mw,61.5124
wfu_eco1,setup_slack_ns,0.032035
wfu_eco1,synth_cells,43979
wfu_eco1,timed_endpoints,35512
wfu_eco1,wire_length_um,340483
wfu_lp,bench_divergent_merge_rate,1
wfu_lp,bench_fresh_pc_divergent_merge_rate,1
wfu_lp,bench_fresh_pc_uniform_merge_rate,1
wfu_lp,bench_issue_rate,1
wfu_lp,bench_level2_release_cycles,3
wfu_lp,bench_random_release_idle_cycles,0
wfu_lp,bench_set_drain_cycles,4
wfu_lp,bench_subgroup_release_cycles,8
wfu_lp,bench_uniform_merge_rate,1
wfu_lp,bench_virus_direct_issues,0
wfu_lp,bench_virus_issue_rate,1
wfu_lp,bench_virus_merge_rate,1
wfu_lp,bench_virus_min_live_pools,126
wfu_lp,bench_virus_window_end_ns,2704.2
wfu_lp,bench_virus_window_start_ns,482.2
wfu_lp,cell_area_um2,8490.09
wfu_lp,core_area_um2,15459.5
wfu_lp,die_area_um2,16574.5
wfu_lp,excepted_endpoints,1784
wfu_lp,exceptions,15
wfu_lp,hold_slack_ns,0.008252
wfu_lp,max_delays_ns,1.111
wfu_lp,period_ns,1.111
wfu_lp,power_mw,58.9852
wfu_lp,setup_slack_ns,0.017287
wfu_lp,synth_cells,53090
wfu_lp,timed_endpoints,32388
wfu_lp,wire_length_um,450965
