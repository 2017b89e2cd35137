# DFA engine partition, revision B0 by ECO on the routed A0 engine
include = "signoff/pf_engine.limits.toml"
design = "designs/pf_engine.json"

# The netlist stays A0's synthesized one, since B0 keeps the frozen logic
[files]
synth = "build/engine/results/asap7/pf_engine/base/1_2_yosys.v"
odb = "build/engine_b0/results/asap7/pf_engine/base/6_final.odb"
gds = "build/engine_b0/results/asap7/pf_engine/base/6_final.gds"

# The ECO starts from a copy of the signed-off A0 database. It adds and resizes buffers and routes their nets
# again, so wires and fill may differ, but no A0 cell moves and the logic, clock tree, pins and outline stay.
[frozen]
start = "build/engine_b0/a0/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# Kit macros with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# B0's constraints: 10 ps of hold uncertainty and 110 ps on data nets
[[mode]]
name = "func"
sdc = ["constraints/pf_engine_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pf_engine_b0_shift.sdc"]

# B0's hold uncertainty, in every mode
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.028]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Boundary budgets: the top keeps 55% of the period on each side, in both modes
[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# test_mode is kept so that every engine takes the same test wiring from the top
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine has no reset bypass or synchronizer for test mode to act on"
