name,figure,value
igloo_tbm,bench_blend_lanes,2
igloo_tbm,bench_blended_samples_per_kcycle,8000
igloo_tbm,bench_cycles,5050
igloo_tbm,bench_resolve_pixels_per_kcycle,2000
igloo_tbm,bench_samples_per_kcycle,16000
igloo_tbm,bench_shift_end_ns,1587.5
igloo_tbm,bench_shift_start_ns,15
igloo_tbm,bench_workload_end_ns,1219
igloo_tbm,bench_workload_start_ns,310
igloo_tbm,blended_fill_per_lane,4000
igloo_tbm,cell_area_um2,4691.55
igloo_tbm,core_area_um2,102435
igloo_tbm,die_area_um2,103968
igloo_tbm,excepted_endpoints,3962
igloo_tbm,exceptions,19
igloo_tbm,hold_slack_ns,-0.665675
igloo_tbm,max_delays_ns,0.9
igloo_tbm,period_ns,0.909
igloo_tbm,power_mw,415.117
igloo_tbm,setup_slack_ns,-0.306303
igloo_tbm,synth_cells,21658
igloo_tbm,timed_endpoints,25812
igloo_tbm,wire_length_um,572045
tbm_slice,bench_blend_lanes,2
tbm_slice,bench_blended_samples_per_kcycle,8000
tbm_slice,bench_cycles,5050
tbm_slice,bench_resolve_pixels_per_kcycle,2000
tbm_slice,bench_samples_per_kcycle,16000
tbm_slice,bench_shift_end_ns,1587.5
tbm_slice,bench_shift_start_ns,15
tbm_slice,bench_workload_end_ns,1219
tbm_slice,bench_workload_start_ns,310
tbm_slice,cell_area_um2,5286.8
tbm_slice,core_area_um2,12108.7
tbm_slice,die_area_um2,12352.5
tbm_slice,excepted_endpoints,0
tbm_slice,exceptions,2
tbm_slice,hold_slack_ns,0.007837
tbm_slice,period_ns,0.909
tbm_slice,power_mw,89.936
tbm_slice,setup_slack_ns,0.005103
tbm_slice,synth_cells,35001
tbm_slice,timed_endpoints,24230
tbm_slice,wire_length_um,253542
