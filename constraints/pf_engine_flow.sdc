# Engine constraints for implementation

set clk_period 943
source constraints/pf_engine_clock.sdc

# The test controls are left free here, unlike in the sign-off modes, so that placement and repair
# also see the scan paths and fix their hold at the functional period.

source constraints/pf_engine_ports.sdc

# Scan enable
# scan_en changes only between shift cycles of 10 ns, so its setup is checked over ten functional
# cycles, with hold kept at the launching edge. Timed in one cycle, it made repair take buffers
# out of its tree, and one net grew to 29 loads and 210 ps once routed.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# Repair target
# Data nets are repaired to the B0 limit of 110 ps, not A0's 160 ps
set_max_transition 110 [current_design]
