name,figure,value
scatter_fusion,bench_events_per_kcycle,750
scatter_fusion,bench_retire_to_output_cycles,8
scatter_fusion,bench_sizer_defects_per_kcycle,1000
scatter_fusion,cell_area_um2,986429
scatter_fusion,core_area_um2,3.61897e+06
scatter_fusion,die_area_um2,3.73807e+06
scatter_fusion,excepted_endpoints,13006
scatter_fusion,exceptions,8
scatter_fusion,hold_slack_ns,0.018798
scatter_fusion,max_delays_ns,64.999
scatter_fusion,period_ns,8.333
scatter_fusion,power_mw,40.2334
scatter_fusion,setup_slack_ns,0.403959
scatter_fusion,synth_cells,49624
scatter_fusion,timed_endpoints,41797
scatter_fusion,wire_length_um,3.63353e+06
scatter_fusion_125,bench_events_per_kcycle,750
scatter_fusion_125,bench_retire_to_output_cycles,8
scatter_fusion_125,bench_sizer_defects_per_kcycle,1000
scatter_fusion_125,cell_area_um2,986429
scatter_fusion_125,core_area_um2,3.61897e+06
scatter_fusion_125,die_area_um2,3.73807e+06
scatter_fusion_125,excepted_endpoints,13006
scatter_fusion_125,exceptions,8
scatter_fusion_125,hold_slack_ns,0.018798
scatter_fusion_125,max_delays_ns,64
scatter_fusion_125,period_ns,8
scatter_fusion_125,power_mw,41.9095
scatter_fusion_125,setup_slack_ns,0.070958
scatter_fusion_125,synth_cells,49624
scatter_fusion_125,timed_endpoints,41797
scatter_fusion_125,wire_length_um,3.63353e+06
scatter_fusion_eco1,bench_events_per_kcycle,750
scatter_fusion_eco1,bench_retire_to_output_cycles,8
scatter_fusion_eco1,bench_sizer_defects_per_kcycle,1000
scatter_fusion_eco1,cell_area_um2,963321
scatter_fusion_eco1,core_area_um2,3.61897e+06
scatter_fusion_eco1,die_area_um2,3.73807e+06
scatter_fusion_eco1,excepted_endpoints,12660
scatter_fusion_eco1,exceptions,8
scatter_fusion_eco1,hold_slack_ns,0.03183
scatter_fusion_eco1,max_delays_ns,64.999
scatter_fusion_eco1,period_ns,8.333
scatter_fusion_eco1,power_mw,39.5731
scatter_fusion_eco1,setup_slack_ns,0.083993
scatter_fusion_eco1,synth_cells,49692
scatter_fusion_eco1,timed_endpoints,41385
scatter_fusion_eco1,wire_length_um,3.59052e+06
