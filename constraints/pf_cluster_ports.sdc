# Cluster port budgets, resets and crossings

# Drivers, loads and slew
# The timing views leave out the driving cell, because write_timing_model would add its delay to every arc.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition 160 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Header and payload, north edge
set north_in [get_ports {hdr_valid hdr_flow[*] hdr_proto[*] hdr_dport[*] pay_valid pay_data[*] pay_flow[*] pay_last pay_bytes[*]}]
set north_out [get_ports {hdr_ready pay_ready}]
set_input_delay {*}$core -max 425 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 425 $north_out
set_output_delay {*}$core -min 0 $north_out

# Candidates, south edge
set_input_delay {*}$core -max 380 [get_ports cand_ready]
set_input_delay {*}$core -min 0 [get_ports cand_ready]
set_output_delay {*}$core -max 380 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cand_valid cand_data[*]}]

# Pass-through bus, west in and east out
set_input_delay {*}$core -max 330 [get_ports {ps_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {ps_in[*]}]
set_output_delay {*}$core -max 330 [get_ports {ps_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {ps_out[*]}]

# APB, west edge
set apb_budget [expr {0.4 * $apb_period}]
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $apb_budget $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max $apb_budget $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan ports, chains 0 to 7 on clk and 8 on pclk
set core_scan [expr {0.4 * $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $core_scan $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max $apb_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max $apb_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# Resets
# Both resets assert asynchronously, through the synchronizers' clears on to the ready outputs and every flop, and
# are released by those synchronizers. Bound their paths to one core period instead of timing them against a clock.
# Paths through preset and clear arcs are timed, which OpenSTA does not do by default, so that the bound runs on past
# the synchronizers' clear pins.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# A reset input has no clock, so its hold check is meaningless.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Every crossing goes through a two-stage synchronizer or carries data held stable by the request and acknowledge
# handshake, so one core period bounds the skew between the bits of a held word.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so there is no hold relation between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
