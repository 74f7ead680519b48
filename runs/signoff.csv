name,figure,value
kazbek_ed,bench_bin_update_cycles,8
kazbek_ed,bench_compared_pct,100
kazbek_ed,cell_area_um2,15592
kazbek_ed,core_area_um2,43133.5
kazbek_ed,die_area_um2,43133.5
kazbek_ed,excepted_endpoints,624
kazbek_ed,exceptions,8
kazbek_ed,hold_slack_ns,0.009117
kazbek_ed,max_delays_ns,0.6776
kazbek_ed,period_ns,0.6776
kazbek_ed,power_mw,125.671
kazbek_ed,setup_slack_ns,0.042954
kazbek_ed,synth_cells,80414
kazbek_ed,timed_endpoints,94236
kazbek_ed,wire_length_um,572929
kazbek_ed_112g,bench_bin_update_cycles,8
kazbek_ed_112g,bench_compared_pct,100
kazbek_ed_112g,cell_area_um2,15556.1
kazbek_ed_112g,core_area_um2,43133.5
kazbek_ed_112g,die_area_um2,43133.5
kazbek_ed_112g,excepted_endpoints,624
kazbek_ed_112g,exceptions,8
kazbek_ed_112g,hold_slack_ns,0.009303
kazbek_ed_112g,max_delays_ns,0.6428
kazbek_ed_112g,period_ns,0.6428
kazbek_ed_112g,power_mw,127.496
kazbek_ed_112g,setup_slack_ns,0.041844
kazbek_ed_112g,synth_cells,80712
kazbek_ed_112g,timed_endpoints,94236
kazbek_ed_112g,wire_length_um,582463
kazbek_ed_112g_eco,bench_bin_update_cycles,8
kazbek_ed_112g_eco,bench_compared_pct,100
kazbek_ed_112g_eco,cell_area_um2,15564
kazbek_ed_112g_eco,core_area_um2,43133.5
kazbek_ed_112g_eco,die_area_um2,43133.5
kazbek_ed_112g_eco,eco_cells,71
kazbek_ed_112g_eco,excepted_endpoints,624
kazbek_ed_112g_eco,exceptions,8
kazbek_ed_112g_eco,hold_slack_ns,0.009303
kazbek_ed_112g_eco,max_delays_ns,0.6428
kazbek_ed_112g_eco,period_ns,0.6428
kazbek_ed_112g_eco,power_mw,127.517
kazbek_ed_112g_eco,setup_slack_ns,0.041332
kazbek_ed_112g_eco,synth_cells,80767
kazbek_ed_112g_eco,timed_endpoints,94268
kazbek_ed_112g_eco,wire_length_um,583730
kazbek_ed_eco,bench_bin_update_cycles,8
kazbek_ed_eco,bench_compared_pct,100
kazbek_ed_eco,cell_area_um2,15599.9
kazbek_ed_eco,core_area_um2,43133.5
kazbek_ed_eco,die_area_um2,43133.5
kazbek_ed_eco,eco_cells,68
kazbek_ed_eco,excepted_endpoints,624
kazbek_ed_eco,exceptions,8
kazbek_ed_eco,hold_slack_ns,0.009151
kazbek_ed_eco,max_delays_ns,0.6776
kazbek_ed_eco,period_ns,0.6776
kazbek_ed_eco,power_mw,125.69
kazbek_ed_eco,setup_slack_ns,0.042955
kazbek_ed_eco,synth_cells,80629
kazbek_ed_eco,timed_endpoints,94268
kazbek_ed_eco,wire_length_um,574206
