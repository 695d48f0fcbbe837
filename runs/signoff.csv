name,figure,value
vlsu,bench_gather_end_ns,2170
vlsu,bench_gather_start_ns,1652.5
vlsu,bench_indexed_elements_per_cycle,16
vlsu,bench_strided_elements_per_cycle,8.4
vlsu,bench_unit_stride_bytes_per_cycle,128
vlsu,cell_area_um2,7841.71
vlsu,core_area_um2,290967
vlsu,die_area_um2,292561
vlsu,excepted_endpoints,4718
vlsu,exceptions,12
vlsu,hold_slack_ns,-0.002366
vlsu,max_delays_ns,1.25
vlsu,period_ns,1.25
vlsu,power_mw,505.479
vlsu,setup_slack_ns,-0.042693
vlsu,synth_cells,40266
vlsu,timed_endpoints,43824
vlsu,wire_length_um,2.30991e+06
vlsu_lane,bench_gather_end_ns,774
vlsu_lane,bench_gather_start_ns,293
vlsu_lane,bench_index_check_cycles,14
vlsu_lane,cell_area_um2,8862.02
vlsu_lane,core_area_um2,20093.1
vlsu_lane,die_area_um2,20710.1
vlsu_lane,excepted_endpoints,0
vlsu_lane,exceptions,5
vlsu_lane,hold_slack_ns,0.010699
vlsu_lane,period_ns,1.25
vlsu_lane,power_mw,61.008
vlsu_lane,setup_slack_ns,0.00763
vlsu_lane,synth_cells,59956
vlsu_lane,timed_endpoints,36127
vlsu_lane,wire_length_um,430835
