name,figure,value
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
