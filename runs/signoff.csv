name,figure,value
attribution_slice,bench_slice_records_per_cycle,1
attribution_slice,cell_area_um2,9596.79
attribution_slice,core_area_um2,17615.5
attribution_slice,die_area_um2,18198.8
attribution_slice,excepted_endpoints,0
attribution_slice,exceptions,2
attribution_slice,hold_slack_ns,0.011862
attribution_slice,period_ns,0.7407
attribution_slice,power_mw,108.451
attribution_slice,setup_slack_ns,0.013146
attribution_slice,synth_cells,51386
attribution_slice,timed_endpoints,50426
attribution_slice,wire_length_um,619486
restharrow_hat,bench_class_change_rate,0.029
restharrow_hat,bench_class_change_rate_random,0.0189
restharrow_hat,bench_hint_latency_cycles,11
restharrow_hat,bench_hint_rate,0.2313
restharrow_hat,bench_slice_rate_0,0.8695
restharrow_hat,bench_slice_rate_1,0.8675
restharrow_hat,bench_slice_rate_2,0.8395
restharrow_hat,bench_slice_rate_3,0.849
restharrow_hat,bench_slice_rate_4,0.8905
restharrow_hat,bench_slice_rate_5,0.865
restharrow_hat,bench_slice_rate_6,0.8815
restharrow_hat,bench_slice_rate_7,0.8595
restharrow_hat,bench_slice_records_per_cycle,0.9998
restharrow_hat,bench_slice_records_per_cycle_random,0.8395
restharrow_hat,bench_stress_hints_per_cycle,1
restharrow_hat,bench_stress_records_per_cycle,0.125
restharrow_hat,cell_area_um2,9980.78
restharrow_hat,core_area_um2,228334
restharrow_hat,die_area_um2,304624
restharrow_hat,excepted_endpoints,90
restharrow_hat,exceptions,6
restharrow_hat,hold_slack_ns,0.009759
restharrow_hat,max_delays_ns,0.37
restharrow_hat,period_ns,0.7407
restharrow_hat,power_mw,887.239
restharrow_hat,setup_slack_ns,0.031266
restharrow_hat,synth_cells,35436
restharrow_hat,timed_endpoints,71908
restharrow_hat,wire_length_um,1.45192e+06
