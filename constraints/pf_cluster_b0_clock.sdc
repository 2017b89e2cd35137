# Cluster clocks and derates, revision B0

set core_period 943
set apb_period 5000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
# B0 takes the revised aging guidance for hold
set_clock_uncertainty -hold 10 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
