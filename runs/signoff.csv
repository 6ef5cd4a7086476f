name,figure,value
bsc_slice,bench_cycles,27016
bsc_slice,bench_group_cycles,768
bsc_slice,bench_header_latency_cycles,9
bsc_slice,bench_short_group_cycles,383
bsc_slice,cell_area_um2,3994.48
bsc_slice,core_area_um2,17342
bsc_slice,die_area_um2,17397.1
bsc_slice,excepted_endpoints,0
bsc_slice,exceptions,3
bsc_slice,hold_slack_ns,0.006365
bsc_slice,period_ns,1
bsc_slice,power_mw,46.4214
bsc_slice,setup_slack_ns,0.088468
bsc_slice,synth_cells,26258
bsc_slice,timed_endpoints,21022
bsc_slice,wire_length_um,210258
bsc_slice_k24,bench_cycles,27524
bsc_slice_k24,bench_fair_group_cycles,768
bsc_slice_k24,bench_fair_short_group_cycles,700
bsc_slice_k24,bench_group_cycles,768
bsc_slice_k24,bench_header_latency_cycles,9
bsc_slice_k24,bench_short_group_cycles,603
bsc_slice_k24,cell_area_um2,4442.26
bsc_slice_k24,core_area_um2,18223.8
bsc_slice_k24,die_area_um2,18281.7
bsc_slice_k24,excepted_endpoints,0
bsc_slice_k24,exceptions,3
bsc_slice_k24,hold_slack_ns,0.004195
bsc_slice_k24,period_ns,1
bsc_slice_k24,power_mw,46.8018
bsc_slice_k24,setup_slack_ns,0.041339
bsc_slice_k24,synth_cells,29838
bsc_slice_k24,timed_endpoints,22130
bsc_slice_k24,wire_length_um,238273
bsc_top,bench_cycles,27122
bsc_top,bench_group_cycles,768
bsc_top,bench_short_group_cycles,768
bsc_top,cell_area_um2,4784.34
bsc_top,core_area_um2,166392
bsc_top,die_area_um2,166898
bsc_top,excepted_endpoints,0
bsc_top,exceptions,3
bsc_top,hold_slack_ns,0.007728
bsc_top,period_ns,1
bsc_top,power_mw,394.604
bsc_top,setup_slack_ns,0.010545
bsc_top,synth_cells,24893
bsc_top,timed_endpoints,26362
bsc_top,wire_length_um,605902
bsc_top_eco,bench_cycles,27122
bsc_top_eco,bench_group_cycles,768
bsc_top_eco,bench_short_group_cycles,768
bsc_top_eco,cell_area_um2,4639.52
bsc_top_eco,core_area_um2,166392
bsc_top_eco,die_area_um2,166898
bsc_top_eco,excepted_endpoints,0
bsc_top_eco,exceptions,3
bsc_top_eco,hold_slack_ns,0.009346
bsc_top_eco,period_ns,1
bsc_top_eco,power_mw,393.44
bsc_top_eco,setup_slack_ns,0.023428
bsc_top_eco,synth_cells,24835
bsc_top_eco,timed_endpoints,26366
bsc_top_eco,wire_length_um,611347
bsc_top_k24,bench_cycles,27717
bsc_top_k24,bench_group_cycles,768
bsc_top_k24,bench_short_group_cycles,690
bsc_top_k24,cell_area_um2,4795.01
bsc_top_k24,core_area_um2,173760
bsc_top_k24,die_area_um2,174288
bsc_top_k24,excepted_endpoints,0
bsc_top_k24,exceptions,3
bsc_top_k24,hold_slack_ns,0.009225
bsc_top_k24,period_ns,1
bsc_top_k24,power_mw,398.569
bsc_top_k24,setup_slack_ns,0.013571
bsc_top_k24,synth_cells,24893
bsc_top_k24,timed_endpoints,26362
bsc_top_k24,wire_length_um,608710
