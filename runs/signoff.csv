name,figure,value
patch_evaluator,bench_bicubic_cycles_per_vertex,60.72
patch_evaluator,bench_fma_lanes,3
patch_evaluator,bench_triangle_cycles_per_vertex,38.66
patch_evaluator,bicubic_lane_cycles_per_vertex,182.16
patch_evaluator,cell_area_um2,11130.6
patch_evaluator,core_area_um2,33579.8
patch_evaluator,die_area_um2,35227.5
patch_evaluator,excepted_endpoints,308
patch_evaluator,exceptions,14
patch_evaluator,hold_slack_ns,0.00413
patch_evaluator,max_delays_ns,1.111
patch_evaluator,period_ns,1.111
patch_evaluator,power_mw,91.3418
patch_evaluator,setup_slack_ns,0.04403
patch_evaluator,synth_cells,58459
patch_evaluator,timed_endpoints,67782
patch_evaluator,triangle_lane_cycles_per_vertex,115.98
patch_evaluator,wire_length_um,490629
patch_evaluator-eco,bench_bicubic_cycles_per_vertex,60.72
patch_evaluator-eco,bench_fma_lanes,3
patch_evaluator-eco,bench_triangle_cycles_per_vertex,38.66
patch_evaluator-eco,bicubic_lane_cycles_per_vertex,182.16
patch_evaluator-eco,cell_area_um2,11380.4
patch_evaluator-eco,core_area_um2,33579.8
patch_evaluator-eco,die_area_um2,35227.5
patch_evaluator-eco,excepted_endpoints,308
patch_evaluator-eco,exceptions,14
patch_evaluator-eco,hold_slack_ns,0.00416
patch_evaluator-eco,max_delays_ns,1.111
patch_evaluator-eco,period_ns,1.111
patch_evaluator-eco,power_mw,91.5392
patch_evaluator-eco,setup_slack_ns,0.044217
patch_evaluator-eco,synth_cells,59318
patch_evaluator-eco,timed_endpoints,67978
patch_evaluator-eco,triangle_lane_cycles_per_vertex,115.98
patch_evaluator-eco,wire_length_um,532164
patch_evaluator_1ghz,bench_bicubic_cycles_per_vertex,60.72
patch_evaluator_1ghz,bench_fma_lanes,3
patch_evaluator_1ghz,bench_triangle_cycles_per_vertex,38.66
patch_evaluator_1ghz,bicubic_lane_cycles_per_vertex,182.16
patch_evaluator_1ghz,cell_area_um2,11297.7
patch_evaluator_1ghz,core_area_um2,33579.8
patch_evaluator_1ghz,die_area_um2,35227.5
patch_evaluator_1ghz,excepted_endpoints,308
patch_evaluator_1ghz,exceptions,14
patch_evaluator_1ghz,hold_slack_ns,0.007959
patch_evaluator_1ghz,max_delays_ns,1
patch_evaluator_1ghz,period_ns,1
patch_evaluator_1ghz,power_mw,98.0752
patch_evaluator_1ghz,setup_slack_ns,0.045959
patch_evaluator_1ghz,synth_cells,58888
patch_evaluator_1ghz,timed_endpoints,67978
patch_evaluator_1ghz,triangle_lane_cycles_per_vertex,115.98
patch_evaluator_1ghz,wire_length_um,494047
patch_evaluator_compact,bench_bicubic_cycles_per_vertex,60.72
patch_evaluator_compact,bench_fma_lanes,3
patch_evaluator_compact,bench_triangle_cycles_per_vertex,38.66
patch_evaluator_compact,bicubic_lane_cycles_per_vertex,182.16
patch_evaluator_compact,cell_area_um2,11289.5
patch_evaluator_compact,core_area_um2,27110.3
patch_evaluator_compact,die_area_um2,28594
patch_evaluator_compact,excepted_endpoints,308
patch_evaluator_compact,exceptions,14
patch_evaluator_compact,hold_slack_ns,0.002961
patch_evaluator_compact,max_delays_ns,1.111
patch_evaluator_compact,period_ns,1.111
patch_evaluator_compact,power_mw,91.715
patch_evaluator_compact,setup_slack_ns,0.034891
patch_evaluator_compact,synth_cells,59318
patch_evaluator_compact,timed_endpoints,67978
patch_evaluator_compact,triangle_lane_cycles_per_vertex,115.98
patch_evaluator_compact,wire_length_um,487000
patch_evaluator_metal_eco,bench_bicubic_cycles_per_vertex,60.72
patch_evaluator_metal_eco,bench_fma_lanes,3
patch_evaluator_metal_eco,bench_triangle_cycles_per_vertex,38.66
patch_evaluator_metal_eco,bicubic_lane_cycles_per_vertex,182.16
patch_evaluator_metal_eco,cell_area_um2,11449.3
patch_evaluator_metal_eco,core_area_um2,27110.3
patch_evaluator_metal_eco,die_area_um2,28594
patch_evaluator_metal_eco,excepted_endpoints,312
patch_evaluator_metal_eco,exceptions,14
patch_evaluator_metal_eco,hold_slack_ns,0.005265
patch_evaluator_metal_eco,max_delays_ns,1.111
patch_evaluator_metal_eco,period_ns,1.111
patch_evaluator_metal_eco,power_mw,91.78
patch_evaluator_metal_eco,setup_slack_ns,0.052638
patch_evaluator_metal_eco,synth_cells,59286
patch_evaluator_metal_eco,timed_endpoints,68100
patch_evaluator_metal_eco,triangle_lane_cycles_per_vertex,115.98
patch_evaluator_metal_eco,wire_length_um,510059
patch_evaluator_outline,bench_bicubic_cycles_per_vertex,60.72
patch_evaluator_outline,bench_fma_lanes,3
patch_evaluator_outline,bench_triangle_cycles_per_vertex,38.66
patch_evaluator_outline,bicubic_lane_cycles_per_vertex,182.16
patch_evaluator_outline,cell_area_um2,11286.4
patch_evaluator_outline,core_area_um2,33579.8
patch_evaluator_outline,die_area_um2,35227.5
patch_evaluator_outline,excepted_endpoints,308
patch_evaluator_outline,exceptions,14
patch_evaluator_outline,hold_slack_ns,0.006562
patch_evaluator_outline,max_delays_ns,1.111
patch_evaluator_outline,period_ns,1.111
patch_evaluator_outline,power_mw,91.5717
patch_evaluator_outline,setup_slack_ns,0.049066
patch_evaluator_outline,synth_cells,59301
patch_evaluator_outline,timed_endpoints,67978
patch_evaluator_outline,triangle_lane_cycles_per_vertex,115.98
patch_evaluator_outline,wire_length_um,505946
patch_evaluator_respin,bench_bicubic_cycles_per_vertex,60.72
patch_evaluator_respin,bench_fma_lanes,3
patch_evaluator_respin,bench_triangle_cycles_per_vertex,38.66
patch_evaluator_respin,bicubic_lane_cycles_per_vertex,182.16
patch_evaluator_respin,cell_area_um2,11385.5
patch_evaluator_respin,core_area_um2,27110.3
patch_evaluator_respin,die_area_um2,28594
patch_evaluator_respin,excepted_endpoints,312
patch_evaluator_respin,exceptions,14
patch_evaluator_respin,hold_slack_ns,0.003637
patch_evaluator_respin,max_delays_ns,1.111
patch_evaluator_respin,period_ns,1.111
patch_evaluator_respin,power_mw,91.5769
patch_evaluator_respin,setup_slack_ns,0.022627
patch_evaluator_respin,synth_cells,59200
patch_evaluator_respin,timed_endpoints,68102
patch_evaluator_respin,triangle_lane_cycles_per_vertex,115.98
patch_evaluator_respin,wire_length_um,501699
patch_evaluator_spares,bench_bicubic_cycles_per_vertex,60.72
patch_evaluator_spares,bench_fma_lanes,3
patch_evaluator_spares,bench_triangle_cycles_per_vertex,38.66
patch_evaluator_spares,bicubic_lane_cycles_per_vertex,182.16
patch_evaluator_spares,cell_area_um2,11449.3
patch_evaluator_spares,core_area_um2,27110.3
patch_evaluator_spares,die_area_um2,28594
patch_evaluator_spares,excepted_endpoints,308
patch_evaluator_spares,exceptions,14
patch_evaluator_spares,hold_slack_ns,0.005265
patch_evaluator_spares,max_delays_ns,1.111
patch_evaluator_spares,period_ns,1.111
patch_evaluator_spares,power_mw,91.7847
patch_evaluator_spares,setup_slack_ns,0.052638
patch_evaluator_spares,synth_cells,59318
patch_evaluator_spares,timed_endpoints,68098
patch_evaluator_spares,triangle_lane_cycles_per_vertex,115.98
patch_evaluator_spares,wire_length_um,508629
