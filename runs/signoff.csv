name,figure,value
wpq_slice,bench_drain_gbps,10.651
wpq_slice,cell_area_um2,7314.92
wpq_slice,core_area_um2,43957.8
wpq_slice,die_area_um2,45826.8
wpq_slice,die_aspect,1.49985
wpq_slice,excepted_endpoints,738
wpq_slice,exceptions,27
wpq_slice,hold_slack_ns,0.00049
wpq_slice,max_delays_ns,1
wpq_slice,period_ns,1
wpq_slice,power_mw,97.196
wpq_slice,setup_slack_ns,0.004656
wpq_slice,synth_cells,45321
wpq_slice,timed_endpoints,37799
wpq_slice,wire_length_um,741314
wpq_slice_eco1,bench_drain_gbps,10.651
wpq_slice_eco1,cell_area_um2,7326.04
wpq_slice_eco1,core_area_um2,43957.8
wpq_slice_eco1,die_area_um2,45826.8
wpq_slice_eco1,die_aspect,1.49985
wpq_slice_eco1,excepted_endpoints,740
wpq_slice_eco1,exceptions,27
wpq_slice_eco1,hold_slack_ns,0.000674
wpq_slice_eco1,max_delays_ns,1
wpq_slice_eco1,period_ns,1
wpq_slice_eco1,power_mw,96.9322
wpq_slice_eco1,setup_slack_ns,0.00989
wpq_slice_eco1,synth_cells,45486
wpq_slice_eco1,timed_endpoints,37836
wpq_slice_eco1,wire_length_um,742790
wpq_slice_eco2,bench_drain_gbps,10.651
wpq_slice_eco2,cell_area_um2,7337.9
wpq_slice_eco2,core_area_um2,43957.8
wpq_slice_eco2,die_area_um2,45826.8
wpq_slice_eco2,die_aspect,1.49985
wpq_slice_eco2,excepted_endpoints,742
wpq_slice_eco2,exceptions,27
wpq_slice_eco2,hold_slack_ns,0.005171
wpq_slice_eco2,max_delays_ns,1
wpq_slice_eco2,period_ns,1
wpq_slice_eco2,power_mw,96.7179
wpq_slice_eco2,setup_slack_ns,0.008994
wpq_slice_eco2,synth_cells,45491
wpq_slice_eco2,timed_endpoints,37843
wpq_slice_eco2,wire_length_um,739219
