name,figure,value
ampdu_link,bench_ba_resolve_cycles,9
ampdu_link,bench_bank_update_interval_cycles,1.433
ampdu_link,bench_cycles,4775
ampdu_link,bench_grant_interval_cycles,1.924
ampdu_link,bench_grant_latency_cycles,6
ampdu_link,cell_area_um2,8040.01
ampdu_link,core_area_um2,18280.8
ampdu_link,die_area_um2,18874.7
ampdu_link,excepted_endpoints,0
ampdu_link,exceptions,4
ampdu_link,hold_slack_ns,0.006104
ampdu_link,period_ns,1.25
ampdu_link,power_mw,24.4496
ampdu_link,setup_slack_ns,0.047721
ampdu_link,synth_cells,35753
ampdu_link,timed_endpoints,53002
ampdu_link,wire_length_um,315926
ampdu_top,bench_ba_resolve_cycles,9
ampdu_top,bench_bank_update_interval_cycles,1.433
ampdu_top,bench_cycles,4775
ampdu_top,bench_grant_interval_cycles,1.924
ampdu_top,bench_grant_latency_cycles,6
ampdu_top,cell_area_um2,8595.27
ampdu_top,core_area_um2,144055
ampdu_top,die_area_um2,145800
ampdu_top,excepted_endpoints,484
ampdu_top,exceptions,20
ampdu_top,hold_slack_ns,0.008754
ampdu_top,max_delays_ns,1.25
ampdu_top,period_ns,1.25
ampdu_top,power_mw,156.456
ampdu_top,setup_slack_ns,0.02414
ampdu_top,synth_cells,42055
ampdu_top,timed_endpoints,51920
ampdu_top,wire_length_um,724494
