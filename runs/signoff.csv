name,figure,value
pf_cluster,bench_bytes_per_kcycle,8000
pf_cluster,bench_perf_window_end_ns,32913
pf_cluster,bench_perf_window_start_ns,26581
pf_cluster,cell_area_um2,13736.4
pf_cluster,core_area_um2,150378
pf_cluster,die_area_um2,160084
pf_cluster,excepted_endpoints,608
pf_cluster,exceptions,15
pf_cluster,hold_slack_ns,0.012138
pf_cluster,max_delays_ns,0.943
pf_cluster,period_ns,0.943
pf_cluster,power_mw,455.109
pf_cluster,setup_slack_ns,0.006102
pf_cluster,synth_cells,48129
pf_cluster,timed_endpoints,56181
pf_cluster,wire_length_um,1.04704e+06
pf_cluster_b0,bench_bytes_per_kcycle,8000
pf_cluster_b0,bench_perf_window_end_ns,32913
pf_cluster_b0,bench_perf_window_start_ns,26581
pf_cluster_b0,cell_area_um2,13736.4
pf_cluster_b0,core_area_um2,150378
pf_cluster_b0,die_area_um2,160084
pf_cluster_b0,excepted_endpoints,608
pf_cluster_b0,exceptions,15
pf_cluster_b0,hold_slack_ns,0.007138
pf_cluster_b0,max_delays_ns,0.943
pf_cluster_b0,period_ns,0.943
pf_cluster_b0,power_mw,455.148
pf_cluster_b0,setup_slack_ns,0.006102
pf_cluster_b0,synth_cells,48129
pf_cluster_b0,timed_endpoints,56181
pf_cluster_b0,wire_length_um,1.04704e+06
pf_engine,bench_bytes_per_kcycle,8000
pf_engine,bench_perf_window_end_ns,32913
pf_engine,bench_perf_window_start_ns,26581
pf_engine,cell_area_um2,3063.7
pf_engine,core_area_um2,14202.1
pf_engine,die_area_um2,14455.2
pf_engine,excepted_endpoints,0
pf_engine,exceptions,4
pf_engine,hold_slack_ns,0.010067
pf_engine,period_ns,0.943
pf_engine,power_mw,51.4265
pf_engine,setup_slack_ns,0.034447
pf_engine,synth_cells,18116
pf_engine,timed_endpoints,14802
pf_engine,wire_length_um,156437
pf_engine_b0,bench_bytes_per_kcycle,8000
pf_engine_b0,bench_perf_window_end_ns,32913
pf_engine_b0,bench_perf_window_start_ns,26581
pf_engine_b0,cell_area_um2,3064.32
pf_engine_b0,core_area_um2,14202.1
pf_engine_b0,die_area_um2,14455.2
pf_engine_b0,excepted_endpoints,0
pf_engine_b0,exceptions,4
pf_engine_b0,hold_slack_ns,0.005895
pf_engine_b0,period_ns,0.943
pf_engine_b0,power_mw,51.4263
pf_engine_b0,setup_slack_ns,0.034444
pf_engine_b0,synth_cells,18116
pf_engine_b0,timed_endpoints,14802
pf_engine_b0,wire_length_um,156435
