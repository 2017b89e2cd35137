# Engine constraints, scan shift mode, revision B0

set clk_period 10000
source constraints/pf_engine_b0_clock.sdc

# Every flop shifts from its scan input in this mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/pf_engine_ports.sdc
