name,figure,value
attribution_slice,bench_slice_records_per_cycle,1
attribution_slice,cell_area_um2,9810.81
attribution_slice,core_area_um2,17727.5
attribution_slice,die_area_um2,18312.7
attribution_slice,excepted_endpoints,0
attribution_slice,exceptions,2
attribution_slice,hold_slack_ns,0.010497
attribution_slice,period_ns,0.7407
attribution_slice,power_mw,108.102
attribution_slice,setup_slack_ns,0.010279
attribution_slice,synth_cells,52198
attribution_slice,timed_endpoints,50426
attribution_slice,wire_length_um,616155
