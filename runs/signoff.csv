name,figure,value
tbm_slice,bench_blend_lanes,2
tbm_slice,bench_blended_samples_per_kcycle,8000
tbm_slice,bench_cycles,5050
tbm_slice,bench_resolve_pixels_per_kcycle,2000
tbm_slice,bench_samples_per_kcycle,16000
tbm_slice,bench_shift_end_ns,1517.5
tbm_slice,bench_shift_start_ns,15
tbm_slice,bench_workload_end_ns,1219
tbm_slice,bench_workload_start_ns,310
tbm_slice,cell_area_um2,5170.24
tbm_slice,core_area_um2,12108.7
tbm_slice,die_area_um2,12352.5
tbm_slice,excepted_endpoints,0
tbm_slice,exceptions,2
tbm_slice,hold_slack_ns,0.005274
tbm_slice,period_ns,0.909
tbm_slice,power_mw,89.7159
tbm_slice,setup_slack_ns,0.006371
tbm_slice,synth_cells,35001
tbm_slice,timed_endpoints,24230
tbm_slice,wire_length_um,249691
