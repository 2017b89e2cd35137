# Prefilter cluster top level, revision A0
include = "signoff/pf_cluster.limits.toml"
design = "designs/pf_cluster.json"
patience = 4

# The flow's variant (FLOW_VARIANT) whose routed top is judged; -D variant=NAME picks another
[vars]
variant = "top3g"

[files]
synth = "build/cluster/results/asap7/pf_cluster/$variant/1_2_yosys.v"
odb = "build/cluster/results/asap7/pf_cluster/$variant/6_final.odb"
gds = "build/cluster/results/asap7/pf_cluster/$variant/6_final.gds"

# Hardened engine, placed eight times
[[macro]]
name = "pf_engine"
lef = "build/engine/views/pf_engine.lef"
gds = "build/engine/results/asap7/pf_engine/base/6_final.gds"
lib = { slow = "build/engine/views/pf_engine_slow.lib", fast = "build/engine/views/pf_engine_fast.lib", typical = "build/engine/views/pf_engine_typical.lib" }

# Power from the workload's traffic window, with the APB clock held at its signed-off 5 ns throughout (the bench's
# other runs load the tables with a 0.4 ns APB clock, which the power check does not accept)
[power]
workload = "test=workload +apb_slow +watchdog_ns=1000000"
from_ns = "perf_window_start_ns"
to_ns = "perf_window_end_ns"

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

[[mode]]
name = "func"
sdc = ["constraints/pf_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pf_cluster_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Scan ports in functional mode, 40% of their chain's clock as for APB
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and test controls, driven like every other input
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

# Every other port in shift mode, at 40% of the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer in each domain"

# APB bridge between pclk and clk (interface description, section Ports and section Registers): a four-phase
# request and acknowledge handshake, each side through a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q", "u_apb.ack_q"]
reason = "request and acknowledge of the APB bridge's four-phase handshake, each through a two-stage synchronizer"

# Each domain tells the other that it is out of reset through a synchronizer, so that neither side starts a
# transfer into a domain still held in reset
[[crossing]]
scheme = "reset"
from = ["u_reset_sync.apb_core_logic_q[0]", "u_reset_sync.apb_logic_q"]
reason = "each domain's released reset, synchronized into the other domain before the bridge may start a transfer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_addr", "u_apb.held_wdata", "u_apb.held_write"]
to = ["u_apb.core_addr", "u_apb.cfg_wdata", "u_apb.core_write"]
reason = "held in pclk from the request until the acknowledge, and captured in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.rdata_hold", "u_apb.error_hold"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "held in clk until the next request, and captured in pclk only on the synchronized acknowledge"

# The registers are 32-bit words (interface description, section Ports)
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits of 32-bit registers, ignored as the interface states"
