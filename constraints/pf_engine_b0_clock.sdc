# Engine clock and environment, revision B0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
# B0 takes the revised aging guidance for hold
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have one typical view for every corner, so their delays carry twice the design's derate.
set sram_masters [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x21 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters

# Drive and load at the boundary
# The timing views leave out the driving cell, because write_timing_model would add its delay to every arc.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Design limits
# B0's data-net limit is set on the whole design. The frozen clock tree is within it too (79 ps at SS).
set_max_transition 110 [current_design]
