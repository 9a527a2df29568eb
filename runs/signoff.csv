name,figure,value
corr_tile,bench_slots_per_cycle,1
corr_tile,cell_area_um2,3999.59
corr_tile,core_area_um2,7233.5
corr_tile,die_area_um2,7605.58
corr_tile,excepted_endpoints,0
corr_tile,exceptions,1
corr_tile,hold_slack_ns,0.010228
corr_tile,period_ns,0.943
corr_tile,power_mw,8.39504
corr_tile,setup_slack_ns,0.058304
corr_tile,synth_cells,29540
corr_tile,timed_endpoints,13846
corr_tile,wire_length_um,146519
corr_top,bench_slots_per_cycle,1
corr_top,cell_area_um2,4651.53
corr_top,core_area_um2,132971
corr_top,die_area_um2,136336
corr_top,excepted_endpoints,280
corr_top,exceptions,8
corr_top,hold_slack_ns,0.007594
corr_top,max_delays_ns,0.943
corr_top,period_ns,0.943
corr_top,power_mw,211.256
corr_top,setup_slack_ns,0.039485
corr_top,synth_cells,22064
corr_top,timed_endpoints,27726
corr_top,wire_length_um,291254
