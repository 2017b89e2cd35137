# Engine constraints for implementation

set clk_period 943
source constraints/pf_engine_clock.sdc

# The test controls are left free here, unlike in the sign-off modes, so that placement and repair
# also see the scan paths and fix their hold at the functional period.

source constraints/pf_engine_ports.sdc
