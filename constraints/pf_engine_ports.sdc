# Engine port budgets

# The top keeps 55% of the period on each side of the boundary. Delays count from the mean clock
# arrival at the port registers, so the engine's own insertion delay is not charged to the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {0.55 * $clk_period}]

set_input_delay {*}$outside -max $top_share [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $top_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
