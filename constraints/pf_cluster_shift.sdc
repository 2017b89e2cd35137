# Cluster constraints, scan shift mode

set shift_period 10000
set core_period 943

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode: chains shifting, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Scan flops' SE pins, which a netlist from before scan insertion does not have
set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~SDF*"] -filter "lib_pin_name==SE"]
if {[llength $scan_enables]} {
  # Hold the scan flops' SE pins at 1 rather than the scan_en port. The port also drives the SE pin of every clock
  # gate, and OpenSTA passes no clock edge through a gate whose SE is held at 1, so the registers behind the gates
  # would go untimed.
  set_case_analysis 1 $scan_enables
}
# Both resets stay released while the chains shift, because reset is applied before a scan load begins. The
# functional mode times the reset paths.
set_case_analysis 1 [get_ports {rst_n presetn}]

# Drivers, loads and slew
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 160 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set budget [expr {0.4 * $shift_period}]

# Scan chains 0 to 7 and the core ports
# scan_en is timed as a core input, which gives the clock gates' SE pins their gating check.
set core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  hdr_valid hdr_flow[*] hdr_proto[*] hdr_dport[*] pay_valid pay_data[*] pay_flow[*] pay_last pay_bytes[*]
  cand_ready ps_in[*]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  hdr_ready pay_ready cand_valid cand_data[*] ps_out[*]}]
set_input_delay {*}$core -max $budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0 $core_out

# Scan chain 8 and the APB ports
set apb_in [get_ports {scan_in[8] apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {scan_out[8] apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $budget $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max $budget $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Crossings between clk and pclk
# Every crossing goes through a two-stage synchronizer or carries data held stable by the request and acknowledge
# handshake, so one core period bounds the skew between the bits of a held word.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so there is no hold relation between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
