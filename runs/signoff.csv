name,figure,value
currant_msu,bench_cycles_16x16,172
currant_msu,bench_cycles_32x32,652
currant_msu,bench_cycles_mixed,441.7
currant_msu,bench_idle_end_ns,3394
currant_msu,bench_idle_start_ns,1394
currant_msu,bench_neighbor_loop_cycles,8
currant_msu,cell_area_um2,10962.9
currant_msu,core_area_um2,39452.8
currant_msu,die_area_um2,41224.5
currant_msu,excepted_endpoints,0
currant_msu,exceptions,1
currant_msu,hold_slack_ns,0.00876
currant_msu,period_ns,1
currant_msu,power_mw,77.1168
currant_msu,setup_slack_ns,0.021638
currant_msu,synth_cells,65327
currant_msu,timed_endpoints,61177
currant_msu,wire_length_um,568251
currant_msu-eco,bench_cycles_16x16,174
currant_msu-eco,bench_cycles_32x32,655
currant_msu-eco,bench_cycles_mixed,441.4
currant_msu-eco,bench_idle_end_ns,3394
currant_msu-eco,bench_idle_start_ns,1394
currant_msu-eco,bench_neighbor_loop_cycles,7
currant_msu-eco,cell_area_um2,10617.7
currant_msu-eco,core_area_um2,39452.8
currant_msu-eco,die_area_um2,41224.5
currant_msu-eco,excepted_endpoints,0
currant_msu-eco,exceptions,1
currant_msu-eco,hold_slack_ns,0.009184
currant_msu-eco,period_ns,1
currant_msu-eco,power_mw,77.9091
currant_msu-eco,setup_slack_ns,0.01952
currant_msu-eco,synth_cells,63235
currant_msu-eco,timed_endpoints,59887
currant_msu-eco,wire_length_um,531891
currant_msu-fast,bench_cycles_16x16,174
currant_msu-fast,bench_cycles_32x32,655
currant_msu-fast,bench_cycles_mixed,441.4
currant_msu-fast,bench_idle_end_ns,2830.6
currant_msu-fast,bench_idle_start_ns,1162.6
currant_msu-fast,bench_neighbor_loop_cycles,7
currant_msu-fast,cell_area_um2,11156.5
currant_msu-fast,core_area_um2,39452.8
currant_msu-fast,die_area_um2,41224.5
currant_msu-fast,excepted_endpoints,0
currant_msu-fast,exceptions,1
currant_msu-fast,hold_slack_ns,0.008436
currant_msu-fast,period_ns,0.833
currant_msu-fast,power_mw,88.5752
currant_msu-fast,setup_slack_ns,0.008164
currant_msu-fast,synth_cells,66711
currant_msu-fast,timed_endpoints,59887
currant_msu-fast,wire_length_um,531904
currant_msu-fast-recovery,bench_cycles_16x16,174
currant_msu-fast-recovery,bench_cycles_32x32,655
currant_msu-fast-recovery,bench_cycles_mixed,441.4
currant_msu-fast-recovery,bench_idle_end_ns,2830.6
currant_msu-fast-recovery,bench_idle_start_ns,1162.6
currant_msu-fast-recovery,bench_neighbor_loop_cycles,7
currant_msu-fast-recovery,cell_area_um2,11156.5
currant_msu-fast-recovery,core_area_um2,39452.8
currant_msu-fast-recovery,die_area_um2,41224.5
currant_msu-fast-recovery,excepted_endpoints,0
currant_msu-fast-recovery,exceptions,1
currant_msu-fast-recovery,hold_slack_ns,0.010847
currant_msu-fast-recovery,period_ns,0.833
currant_msu-fast-recovery,power_mw,88.2716
currant_msu-fast-recovery,setup_slack_ns,0.005141
currant_msu-fast-recovery,synth_cells,66711
currant_msu-fast-recovery,timed_endpoints,59887
currant_msu-fast-recovery,wire_length_um,531904
