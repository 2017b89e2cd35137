# Engine constraints for the B0 ECO

set clk_period 943
source constraints/pf_engine_b0_clock.sdc

# The test controls are left free, as in the A0 flow, so that the repair also sees the shift paths and fixes
# their hold at the functional period.

source constraints/pf_engine_ports.sdc

# Scan enable
# scan_en changes only between shift cycles of 10 ns, so its setup is checked over ten functional cycles, with
# hold kept at the launching edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
