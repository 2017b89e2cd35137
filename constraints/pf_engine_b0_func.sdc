# Engine constraints, functional mode, revision B0

set clk_period 943
source constraints/pf_engine_b0_clock.sdc

# Scan is off in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/pf_engine_ports.sdc
