# Cluster constraints, functional mode, revision B0

source constraints/pf_cluster_b0_clock.sdc

# Mode: scan off, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/pf_cluster_ports.sdc

# Data-net limit
# B0's 110 ps binds the data paths of both clocks. The clock tree is frozen at A0, so its nets keep A0's 160 ps
# from the port constraints.
set_max_transition -data_path 110 [all_clocks]
