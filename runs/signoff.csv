name,figure,value
pdcch,bench_gather_cycles_per_100_cce,200
pdcch,bench_gather_latency_cycles,11
pdcch,bench_re_cycles_per_100_reg,100
pdcch,cell_area_um2,6390.55
pdcch,core_area_um2,98418.5
pdcch,die_area_um2,98418.5
pdcch,excepted_endpoints,8
pdcch,exceptions,10
pdcch,hold_slack_ns,0.003375
pdcch,max_delays_ns,3
pdcch,period_ns,1
pdcch,power_mw,124.675
pdcch,setup_slack_ns,0.009751
pdcch,synth_cells,37672
pdcch,timed_endpoints,28322
pdcch,wire_length_um,525033
pdcch_fe,bench_gather_cycles_per_100_cce,200
pdcch_fe,bench_gather_latency_cycles,11
pdcch_fe,bench_re_cycles_per_100_reg,100
pdcch_fe,cell_area_um2,5823.56
pdcch_fe,core_area_um2,14225
pdcch_fe,die_area_um2,14504
pdcch_fe,excepted_endpoints,0
pdcch_fe,exceptions,2
pdcch_fe,hold_slack_ns,0.001164
pdcch_fe,period_ns,1
pdcch_fe,power_mw,26.9786
pdcch_fe,setup_slack_ns,0.000501
pdcch_fe,synth_cells,33664
pdcch_fe,timed_endpoints,21438
pdcch_fe,wire_length_um,284990
pdcch_revb,bench_gather_cycles_per_100_cce,200
pdcch_revb,bench_gather_latency_cycles,11
pdcch_revb,bench_re_cycles_per_100_reg,100
pdcch_revb,cell_area_um2,6367.23
pdcch_revb,core_area_um2,93497.6
pdcch_revb,die_area_um2,93497.6
pdcch_revb,excepted_endpoints,8
pdcch_revb,exceptions,10
pdcch_revb,hold_slack_ns,0.010365
pdcch_revb,max_delays_ns,3
pdcch_revb,period_ns,1
pdcch_revb,power_mw,124.585
pdcch_revb,setup_slack_ns,0.000189
pdcch_revb,synth_cells,37672
pdcch_revb,timed_endpoints,28322
pdcch_revb,wire_length_um,572632
pdcch_scorer,bench_gather_cycles_per_100_cce,200
pdcch_scorer,bench_gather_latency_cycles,11
pdcch_scorer,bench_re_cycles_per_100_reg,100
pdcch_scorer,cell_area_um2,3489.43
pdcch_scorer,core_area_um2,8518.92
pdcch_scorer,die_area_um2,8753.42
pdcch_scorer,excepted_endpoints,0
pdcch_scorer,exceptions,2
pdcch_scorer,hold_slack_ns,0.015049
pdcch_scorer,period_ns,1
pdcch_scorer,power_mw,7.87733
pdcch_scorer,setup_slack_ns,0.042841
pdcch_scorer,synth_cells,19592
pdcch_scorer,timed_endpoints,15174
pdcch_scorer,wire_length_um,101557
