name,figure,value
occlusion_pme,bench_cycles,5779
occlusion_pme,bench_lanes,3
occlusion_pme,bench_long_latency_lanes,3
occlusion_pme,bench_long_latency_read_lines_per_kcycle,384
occlusion_pme,bench_long_latency_write_lines_per_kcycle,384
occlusion_pme,bench_read_lines_per_kcycle,600
occlusion_pme,bench_write_lines_per_kcycle,600
occlusion_pme,cell_area_um2,17437
occlusion_pme,core_area_um2,38817.8
occlusion_pme,die_area_um2,40646.7
occlusion_pme,die_aspect,2
occlusion_pme,excepted_endpoints,366
occlusion_pme,exceptions,7
occlusion_pme,hold_slack_ns,0.003037
occlusion_pme,max_delays_ns,5.904
occlusion_pme,period_ns,0.952
occlusion_pme,power_mw,253.227
occlusion_pme,read_lines_per_kcycle_per_lane,200
occlusion_pme,setup_slack_ns,0.092891
occlusion_pme,synth_cells,81429
occlusion_pme,timed_endpoints,113530
occlusion_pme,wire_length_um,1.33685e+06
occlusion_pme,write_lines_per_kcycle_per_lane,200
occlusion_pme_1150mhz,bench_cycles,5829
occlusion_pme_1150mhz,bench_lanes,3
occlusion_pme_1150mhz,bench_long_latency_lanes,3
occlusion_pme_1150mhz,bench_long_latency_read_lines_per_kcycle,384
occlusion_pme_1150mhz,bench_long_latency_write_lines_per_kcycle,384
occlusion_pme_1150mhz,bench_read_lines_per_kcycle,600
occlusion_pme_1150mhz,bench_write_lines_per_kcycle,600
occlusion_pme_1150mhz,cell_area_um2,17437
occlusion_pme_1150mhz,core_area_um2,38817.8
occlusion_pme_1150mhz,die_area_um2,40646.7
occlusion_pme_1150mhz,die_aspect,2
occlusion_pme_1150mhz,excepted_endpoints,366
occlusion_pme_1150mhz,exceptions,7
occlusion_pme_1150mhz,hold_slack_ns,0.003037
occlusion_pme_1150mhz,max_delays_ns,11.6432
occlusion_pme_1150mhz,period_ns,0.8696
occlusion_pme_1150mhz,power_mw,273.564
occlusion_pme_1150mhz,read_lines_per_kcycle_per_lane,200
occlusion_pme_1150mhz,setup_slack_ns,0.010491
occlusion_pme_1150mhz,synth_cells,81429
occlusion_pme_1150mhz,timed_endpoints,113530
occlusion_pme_1150mhz,wire_length_um,1.33685e+06
occlusion_pme_1150mhz,write_lines_per_kcycle_per_lane,200
occlusion_pme_eco,bench_cycles,5800
occlusion_pme_eco,bench_lanes,3
occlusion_pme_eco,bench_long_latency_lanes,3
occlusion_pme_eco,bench_long_latency_read_lines_per_kcycle,368
occlusion_pme_eco,bench_long_latency_write_lines_per_kcycle,366
occlusion_pme_eco,bench_read_lines_per_kcycle,600
occlusion_pme_eco,bench_write_lines_per_kcycle,600
occlusion_pme_eco,cell_area_um2,17154.7
occlusion_pme_eco,core_area_um2,38817.8
occlusion_pme_eco,die_area_um2,40646.7
occlusion_pme_eco,die_aspect,2
occlusion_pme_eco,excepted_endpoints,366
occlusion_pme_eco,exceptions,7
occlusion_pme_eco,hold_slack_ns,0.004318
occlusion_pme_eco,max_delays_ns,5.904
occlusion_pme_eco,period_ns,0.952
occlusion_pme_eco,power_mw,251.239
occlusion_pme_eco,read_lines_per_kcycle_per_lane,200
occlusion_pme_eco,setup_slack_ns,0.006782
occlusion_pme_eco,synth_cells,82897
occlusion_pme_eco,timed_endpoints,114814
occlusion_pme_eco,wire_length_um,1.29645e+06
occlusion_pme_eco,write_lines_per_kcycle_per_lane,200
