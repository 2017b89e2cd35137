# Global route completion

source /opt/signoff/sdc.tcl

# Repair hold at the pass-through's first stage with extra margin
# ps_in reaches the first stage over about 30 um of wire and no logic. In the fourth pass those registers left the
# repair above with 10 ps of hold margin on the global route's parasitics and missed by 14 ps at sign-off, so they
# are repaired once more against PS_IN_HOLD_EXTRA ps less input delay. The constraints are then read again as
# they were, so the stage's SDC is unchanged.
set ::clock_tree_built 1
set_input_delay {*}[at_mean_arrival clk] -min -$::env(PS_IN_HOLD_EXTRA) [get_ports {ps_in[*]}]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]

# Legalize the new buffers and route their nets
global_route -start_incremental
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
