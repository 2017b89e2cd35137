name,figure,value
pf_engine,cell_area_um2,3063.51
pf_engine,core_area_um2,14202.1
pf_engine,die_area_um2,14455.2
pf_engine,excepted_endpoints,0
pf_engine,exceptions,4
pf_engine,hold_slack_ns,0.011522
pf_engine,period_ns,0.943
pf_engine,setup_slack_ns,0.024758
pf_engine,synth_cells,18116
pf_engine,timed_endpoints,14802
pf_engine,wire_length_um,153831
