# Cluster constraints, functional mode, revision B0

source constraints/pf_cluster_b0_clock.sdc

# Mode: scan off, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/pf_cluster_ports.sdc

# Slew limit
# B0's 110 ps is set on the whole design, so that it also binds the nets that no clock reaches: the resets, scan_en
# and test_mode. The frozen clock tree is held to it too, because OpenSTA takes the tightest limit that applies to a
# pin, and with propagated clocks it applies a clock's data-path limit to the tree's own pins.
set_max_transition 110 [current_design]
