# Engine constraints, scan shift mode

set clk_period 10000
source constraints/pf_engine_clock.sdc

# Every flop shifts from its scan input in this mode
set_case_analysis 1 [get_ports test_mode]
# Scan flops' SE pins, which a netlist from before scan insertion does not have
set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~SDF*"] -filter "lib_pin_name==SE"]
if {[llength $scan_enables]} {
  # Hold the scan flops' SE pins at 1 rather than the scan_en port. The port also drives the SE pin of every clock
  # gate, and OpenSTA passes no clock edge through a gate whose SE is held at 1, so the registers behind the gates
  # would go untimed. scan_en keeps its input delay from the port budgets, which gives the gates' SE pins a gating
  # check.
  set_case_analysis 1 $scan_enables
}

source constraints/pf_engine_ports.sdc
