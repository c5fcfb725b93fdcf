name,figure,value
cedaredge_rf,bench_cycles,17460
cedaredge_rf,bench_warp_instructions_per_kcycle,1000
cedaredge_rf,cell_area_um2,5749.4
cedaredge_rf,core_area_um2,161318
cedaredge_rf,die_area_um2,162348
cedaredge_rf,excepted_endpoints,316
cedaredge_rf,exceptions,8
cedaredge_rf,hold_slack_ns,-0.006104
cedaredge_rf,max_delays_ns,1.25
cedaredge_rf,period_ns,1.25
cedaredge_rf,power_mw,229.952
cedaredge_rf,setup_slack_ns,-0.011938
cedaredge_rf,synth_cells,22295
cedaredge_rf,timed_endpoints,42414
cedaredge_rf,wire_length_um,893627
rf_partition,bench_cycles,17460
rf_partition,bench_warp_instructions_per_kcycle,1000
rf_partition,cell_area_um2,4983.24
rf_partition,core_area_um2,31513.8
rf_partition,die_area_um2,32205.2
rf_partition,excepted_endpoints,184
rf_partition,exceptions,8
rf_partition,hold_slack_ns,0.003393
rf_partition,max_delays_ns,1.25
rf_partition,period_ns,1.25
rf_partition,power_mw,50.5482
rf_partition,setup_slack_ns,0.021345
rf_partition,synth_cells,30366
rf_partition,timed_endpoints,27046
rf_partition,wire_length_um,746719
