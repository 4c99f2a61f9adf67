name,figure,value
rdu_slice,bench_drain_elements_per_cycle,16
rdu_slice,bench_merge_elements_per_cycle,16
rdu_slice,bench_sparse_entries_per_cycle,7.977
rdu_slice,cell_area_um2,4401.44
rdu_slice,core_area_um2,10304.7
rdu_slice,die_area_um2,10342.7
rdu_slice,excepted_endpoints,0
rdu_slice,exceptions,4
rdu_slice,hold_slack_ns,0.000383
rdu_slice,period_ns,1
rdu_slice,power_mw,25.6859
rdu_slice,setup_slack_ns,0.003081
rdu_slice,synth_cells,32526
rdu_slice,timed_endpoints,17164
rdu_slice,wire_length_um,175186
rdu_top,bench_drain_elements_per_cycle,16
rdu_top,bench_merge_elements_per_cycle,16
rdu_top,bench_sparse_entries_per_cycle,7.977
rdu_top,cell_area_um2,6999.11
rdu_top,core_area_um2,58906
rdu_top,die_area_um2,59003
rdu_top,excepted_endpoints,520
rdu_top,exceptions,10
rdu_top,hold_slack_ns,0.004427
rdu_top,max_delays_ns,1
rdu_top,period_ns,1
rdu_top,power_mw,118.163
rdu_top,setup_slack_ns,0.006065
rdu_top,synth_cells,38972
rdu_top,timed_endpoints,40681
rdu_top,wire_length_um,387775
