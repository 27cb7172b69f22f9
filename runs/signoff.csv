name,figure,value
occlusion_pme,bench_cycles,5789
occlusion_pme,bench_lanes,3
occlusion_pme,bench_long_latency_lanes,3
occlusion_pme,bench_long_latency_read_lines_per_kcycle,368
occlusion_pme,bench_long_latency_write_lines_per_kcycle,366
occlusion_pme,bench_read_lines_per_kcycle,600
occlusion_pme,bench_write_lines_per_kcycle,600
occlusion_pme,cell_area_um2,17306.7
occlusion_pme,core_area_um2,38737.4
occlusion_pme,die_area_um2,40638.1
occlusion_pme,excepted_endpoints,3256
occlusion_pme,exceptions,10
occlusion_pme,hold_slack_ns,0.008656
occlusion_pme,max_delays_ns,10.952
occlusion_pme,period_ns,0.952
occlusion_pme,power_mw,335.897
occlusion_pme,read_lines_per_kcycle_per_lane,200
occlusion_pme,setup_slack_ns,0.028313
occlusion_pme,synth_cells,82251
occlusion_pme,timed_endpoints,113798
occlusion_pme,wire_length_um,1.30976e+06
occlusion_pme,write_lines_per_kcycle_per_lane,200
