name,figure,value
vlsu,bench_gather_end_ns,2170
vlsu,bench_gather_start_ns,1652.5
vlsu,bench_indexed_elements_per_cycle,6.57
vlsu,bench_strided_elements_per_cycle,6.57
vlsu,bench_unit_stride_bytes_per_cycle,128
vlsu,cell_area_um2,6456.64
vlsu,core_area_um2,286131
vlsu,die_area_um2,287709
vlsu,excepted_endpoints,56
vlsu,exceptions,10
vlsu,hold_slack_ns,-0.157048
vlsu,max_delays_ns,1.25
vlsu,period_ns,1.25
vlsu,power_mw,498.363
vlsu,setup_slack_ns,-0.216683
vlsu,synth_cells,31594
vlsu,timed_endpoints,43570
vlsu,wire_length_um,1.99093e+06
vlsu_lane,bench_gather_end_ns,774
vlsu_lane,bench_gather_start_ns,293
vlsu_lane,bench_index_check_cycles,14
vlsu_lane,cell_area_um2,8663.32
vlsu_lane,core_area_um2,19772.9
vlsu_lane,die_area_um2,20385
vlsu_lane,excepted_endpoints,0
vlsu_lane,exceptions,5
vlsu_lane,hold_slack_ns,0.005689
vlsu_lane,period_ns,1.25
vlsu_lane,power_mw,60.4803
vlsu_lane,setup_slack_ns,0.002765
vlsu_lane,synth_cells,58697
vlsu_lane,timed_endpoints,35359
vlsu_lane,wire_length_um,418748
