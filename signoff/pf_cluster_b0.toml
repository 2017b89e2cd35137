# Prefilter cluster top level, revision B0 by ECO on a routed A0 top
include = "signoff/pf_cluster.limits.toml"
design = "designs/pf_cluster.json"
patience = 4

# The A0 variant (FLOW_VARIANT) that the ECO started from; -D variant=NAME picks another
[vars]
variant = "top16"

# The netlist stays A0's synthesized one, since B0 keeps the frozen logic
[files]
synth = "build/cluster_b0/a0/$variant/1_2_yosys.v"
odb = "build/cluster_b0/results/asap7/pf_cluster/$variant/6_final.odb"
gds = "build/cluster_b0/results/asap7/pf_cluster/$variant/6_final.gds"

# The ECO starts from a copy of the routed A0 top. It adds and resizes buffers around the engines' B0 views and
# routes their nets again, so wires and fill may differ, but no A0 cell moves and the logic, clock tree, pins and
# outline stay.
[frozen]
start = "build/cluster_b0/a0/$variant/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# Hardened engine in its B0 revision, placed eight times
[[macro]]
name = "pf_engine"
lef = "build/engine_b0/views/pf_engine.lef"
gds = "build/engine_b0/results/asap7/pf_engine/base/6_final.gds"
lib = { slow = "build/engine_b0/views/pf_engine_slow.lib", fast = "build/engine_b0/views/pf_engine_fast.lib", typical = "build/engine_b0/views/pf_engine_typical.lib" }

# B0's hold uncertainty, for both clocks in every mode
[[timing.clock]]
name = ["clk", "pclk"]
uncertainty_ns = [0.010, 0.028]

# Power from the workload's traffic window, with the APB clock held at its signed-off 5 ns throughout (the bench's
# other runs load the tables with a 0.4 ns APB clock, which the power check does not accept)
[power]
workload = "test=workload +apb_slow +watchdog_ns=1000000"
from_ns = "perf_window_start_ns"
to_ns = "perf_window_end_ns"
# Feed points: one on each M9 strap under each flip-chip bump, each rail's bumps 50 um apart and the two rails
# offset by 25 um (architecture, power plan), as flow/cluster/bump_sources.tcl wrote them for A0. The ECO leaves
# the grid as it is.
sources.VDD = [
  ["M9", 47.020, 47.760], ["M9", 51.520, 47.760], ["M9", 56.020, 47.760], ["M9", 60.520, 47.760], ["M9", 65.020, 47.760],
  ["M9", 47.020, 97.760], ["M9", 51.520, 97.760], ["M9", 56.020, 97.760], ["M9", 60.520, 97.760], ["M9", 65.020, 97.760],
  ["M9", 47.020, 147.760], ["M9", 51.520, 147.760], ["M9", 56.020, 147.760], ["M9", 60.520, 147.760], ["M9", 65.020, 147.760],
  ["M9", 47.020, 197.760], ["M9", 51.520, 197.760], ["M9", 56.020, 197.760], ["M9", 60.520, 197.760], ["M9", 65.020, 197.760],
  ["M9", 47.020, 247.760], ["M9", 51.520, 247.760], ["M9", 56.020, 247.760], ["M9", 60.520, 247.760], ["M9", 65.020, 247.760],
  ["M9", 47.020, 297.760], ["M9", 51.520, 297.760], ["M9", 56.020, 297.760], ["M9", 60.520, 297.760], ["M9", 65.020, 297.760],
  ["M9", 47.020, 347.760], ["M9", 51.520, 347.760], ["M9", 56.020, 347.760], ["M9", 60.520, 347.760], ["M9", 65.020, 347.760],
  ["M9", 47.020, 397.760], ["M9", 51.520, 397.760], ["M9", 56.020, 397.760], ["M9", 60.520, 397.760], ["M9", 65.020, 397.760],
  ["M9", 97.020, 47.760], ["M9", 101.520, 47.760], ["M9", 106.020, 47.760], ["M9", 110.520, 47.760], ["M9", 115.020, 47.760],
  ["M9", 97.020, 97.760], ["M9", 101.520, 97.760], ["M9", 106.020, 97.760], ["M9", 110.520, 97.760], ["M9", 115.020, 97.760],
  ["M9", 97.020, 147.760], ["M9", 101.520, 147.760], ["M9", 106.020, 147.760], ["M9", 110.520, 147.760], ["M9", 115.020, 147.760],
  ["M9", 97.020, 197.760], ["M9", 101.520, 197.760], ["M9", 106.020, 197.760], ["M9", 110.520, 197.760], ["M9", 115.020, 197.760],
  ["M9", 97.020, 247.760], ["M9", 101.520, 247.760], ["M9", 106.020, 247.760], ["M9", 110.520, 247.760], ["M9", 115.020, 247.760],
  ["M9", 97.020, 297.760], ["M9", 101.520, 297.760], ["M9", 106.020, 297.760], ["M9", 110.520, 297.760], ["M9", 115.020, 297.760],
  ["M9", 97.020, 347.760], ["M9", 101.520, 347.760], ["M9", 106.020, 347.760], ["M9", 110.520, 347.760], ["M9", 115.020, 347.760],
  ["M9", 97.020, 397.760], ["M9", 101.520, 397.760], ["M9", 106.020, 397.760], ["M9", 110.520, 397.760], ["M9", 115.020, 397.760],
  ["M9", 147.020, 47.760], ["M9", 151.520, 47.760], ["M9", 156.020, 47.760], ["M9", 160.520, 47.760], ["M9", 165.020, 47.760],
  ["M9", 147.020, 97.760], ["M9", 151.520, 97.760], ["M9", 156.020, 97.760], ["M9", 160.520, 97.760], ["M9", 165.020, 97.760],
  ["M9", 147.020, 147.760], ["M9", 151.520, 147.760], ["M9", 156.020, 147.760], ["M9", 160.520, 147.760], ["M9", 165.020, 147.760],
  ["M9", 147.020, 197.760], ["M9", 151.520, 197.760], ["M9", 156.020, 197.760], ["M9", 160.520, 197.760], ["M9", 165.020, 197.760],
  ["M9", 147.020, 247.760], ["M9", 151.520, 247.760], ["M9", 156.020, 247.760], ["M9", 160.520, 247.760], ["M9", 165.020, 247.760],
  ["M9", 147.020, 297.760], ["M9", 151.520, 297.760], ["M9", 156.020, 297.760], ["M9", 160.520, 297.760], ["M9", 165.020, 297.760],
  ["M9", 147.020, 347.760], ["M9", 151.520, 347.760], ["M9", 156.020, 347.760], ["M9", 160.520, 347.760], ["M9", 165.020, 347.760],
  ["M9", 147.020, 397.760], ["M9", 151.520, 397.760], ["M9", 156.020, 397.760], ["M9", 160.520, 397.760], ["M9", 165.020, 397.760],
  ["M9", 197.020, 47.760], ["M9", 201.520, 47.760], ["M9", 206.020, 47.760], ["M9", 210.520, 47.760], ["M9", 215.020, 47.760],
  ["M9", 197.020, 97.760], ["M9", 201.520, 97.760], ["M9", 206.020, 97.760], ["M9", 210.520, 97.760], ["M9", 215.020, 97.760],
  ["M9", 197.020, 147.760], ["M9", 201.520, 147.760], ["M9", 206.020, 147.760], ["M9", 210.520, 147.760], ["M9", 215.020, 147.760],
  ["M9", 197.020, 197.760], ["M9", 201.520, 197.760], ["M9", 206.020, 197.760], ["M9", 210.520, 197.760], ["M9", 215.020, 197.760],
  ["M9", 197.020, 247.760], ["M9", 201.520, 247.760], ["M9", 206.020, 247.760], ["M9", 210.520, 247.760], ["M9", 215.020, 247.760],
  ["M9", 197.020, 297.760], ["M9", 201.520, 297.760], ["M9", 206.020, 297.760], ["M9", 210.520, 297.760], ["M9", 215.020, 297.760],
  ["M9", 197.020, 347.760], ["M9", 201.520, 347.760], ["M9", 206.020, 347.760], ["M9", 210.520, 347.760], ["M9", 215.020, 347.760],
  ["M9", 197.020, 397.760], ["M9", 201.520, 397.760], ["M9", 206.020, 397.760], ["M9", 210.520, 397.760], ["M9", 215.020, 397.760],
  ["M9", 247.020, 47.760], ["M9", 251.520, 47.760], ["M9", 256.020, 47.760], ["M9", 260.520, 47.760], ["M9", 265.020, 47.760],
  ["M9", 247.020, 97.760], ["M9", 251.520, 97.760], ["M9", 256.020, 97.760], ["M9", 260.520, 97.760], ["M9", 265.020, 97.760],
  ["M9", 247.020, 147.760], ["M9", 251.520, 147.760], ["M9", 256.020, 147.760], ["M9", 260.520, 147.760], ["M9", 265.020, 147.760],
  ["M9", 247.020, 197.760], ["M9", 251.520, 197.760], ["M9", 256.020, 197.760], ["M9", 260.520, 197.760], ["M9", 265.020, 197.760],
  ["M9", 247.020, 247.760], ["M9", 251.520, 247.760], ["M9", 256.020, 247.760], ["M9", 260.520, 247.760], ["M9", 265.020, 247.760],
  ["M9", 247.020, 297.760], ["M9", 251.520, 297.760], ["M9", 256.020, 297.760], ["M9", 260.520, 297.760], ["M9", 265.020, 297.760],
  ["M9", 247.020, 347.760], ["M9", 251.520, 347.760], ["M9", 256.020, 347.760], ["M9", 260.520, 347.760], ["M9", 265.020, 347.760],
  ["M9", 247.020, 397.760], ["M9", 251.520, 397.760], ["M9", 256.020, 397.760], ["M9", 260.520, 397.760], ["M9", 265.020, 397.760],
  ["M9", 297.020, 47.760], ["M9", 301.520, 47.760], ["M9", 306.020, 47.760], ["M9", 310.520, 47.760], ["M9", 315.020, 47.760],
  ["M9", 297.020, 97.760], ["M9", 301.520, 97.760], ["M9", 306.020, 97.760], ["M9", 310.520, 97.760], ["M9", 315.020, 97.760],
  ["M9", 297.020, 147.760], ["M9", 301.520, 147.760], ["M9", 306.020, 147.760], ["M9", 310.520, 147.760], ["M9", 315.020, 147.760],
  ["M9", 297.020, 197.760], ["M9", 301.520, 197.760], ["M9", 306.020, 197.760], ["M9", 310.520, 197.760], ["M9", 315.020, 197.760],
  ["M9", 297.020, 247.760], ["M9", 301.520, 247.760], ["M9", 306.020, 247.760], ["M9", 310.520, 247.760], ["M9", 315.020, 247.760],
  ["M9", 297.020, 297.760], ["M9", 301.520, 297.760], ["M9", 306.020, 297.760], ["M9", 310.520, 297.760], ["M9", 315.020, 297.760],
  ["M9", 297.020, 347.760], ["M9", 301.520, 347.760], ["M9", 306.020, 347.760], ["M9", 310.520, 347.760], ["M9", 315.020, 347.760],
  ["M9", 297.020, 397.760], ["M9", 301.520, 397.760], ["M9", 306.020, 397.760], ["M9", 310.520, 397.760], ["M9", 315.020, 397.760],
  ["M9", 347.020, 47.760], ["M9", 351.520, 47.760], ["M9", 356.020, 47.760], ["M9", 360.520, 47.760], ["M9", 365.020, 47.760],
  ["M9", 347.020, 97.760], ["M9", 351.520, 97.760], ["M9", 356.020, 97.760], ["M9", 360.520, 97.760], ["M9", 365.020, 97.760],
  ["M9", 347.020, 147.760], ["M9", 351.520, 147.760], ["M9", 356.020, 147.760], ["M9", 360.520, 147.760], ["M9", 365.020, 147.760],
  ["M9", 347.020, 197.760], ["M9", 351.520, 197.760], ["M9", 356.020, 197.760], ["M9", 360.520, 197.760], ["M9", 365.020, 197.760],
  ["M9", 347.020, 247.760], ["M9", 351.520, 247.760], ["M9", 356.020, 247.760], ["M9", 360.520, 247.760], ["M9", 365.020, 247.760],
  ["M9", 347.020, 297.760], ["M9", 351.520, 297.760], ["M9", 356.020, 297.760], ["M9", 360.520, 297.760], ["M9", 365.020, 297.760],
  ["M9", 347.020, 347.760], ["M9", 351.520, 347.760], ["M9", 356.020, 347.760], ["M9", 360.520, 347.760], ["M9", 365.020, 347.760],
  ["M9", 347.020, 397.760], ["M9", 351.520, 397.760], ["M9", 356.020, 397.760], ["M9", 360.520, 397.760], ["M9", 365.020, 397.760]
]
sources.VSS = [
  ["M9", 22.020, 22.760], ["M9", 26.520, 22.760], ["M9", 31.020, 22.760], ["M9", 35.520, 22.760], ["M9", 40.020, 22.760],
  ["M9", 22.020, 72.760], ["M9", 26.520, 72.760], ["M9", 31.020, 72.760], ["M9", 35.520, 72.760], ["M9", 40.020, 72.760],
  ["M9", 22.020, 122.760], ["M9", 26.520, 122.760], ["M9", 31.020, 122.760], ["M9", 35.520, 122.760], ["M9", 40.020, 122.760],
  ["M9", 22.020, 172.760], ["M9", 26.520, 172.760], ["M9", 31.020, 172.760], ["M9", 35.520, 172.760], ["M9", 40.020, 172.760],
  ["M9", 22.020, 222.760], ["M9", 26.520, 222.760], ["M9", 31.020, 222.760], ["M9", 35.520, 222.760], ["M9", 40.020, 222.760],
  ["M9", 22.020, 272.760], ["M9", 26.520, 272.760], ["M9", 31.020, 272.760], ["M9", 35.520, 272.760], ["M9", 40.020, 272.760],
  ["M9", 22.020, 322.760], ["M9", 26.520, 322.760], ["M9", 31.020, 322.760], ["M9", 35.520, 322.760], ["M9", 40.020, 322.760],
  ["M9", 22.020, 372.760], ["M9", 26.520, 372.760], ["M9", 31.020, 372.760], ["M9", 35.520, 372.760], ["M9", 40.020, 372.760],
  ["M9", 72.020, 22.760], ["M9", 76.520, 22.760], ["M9", 81.020, 22.760], ["M9", 85.520, 22.760], ["M9", 90.020, 22.760],
  ["M9", 72.020, 72.760], ["M9", 76.520, 72.760], ["M9", 81.020, 72.760], ["M9", 85.520, 72.760], ["M9", 90.020, 72.760],
  ["M9", 72.020, 122.760], ["M9", 76.520, 122.760], ["M9", 81.020, 122.760], ["M9", 85.520, 122.760], ["M9", 90.020, 122.760],
  ["M9", 72.020, 172.760], ["M9", 76.520, 172.760], ["M9", 81.020, 172.760], ["M9", 85.520, 172.760], ["M9", 90.020, 172.760],
  ["M9", 72.020, 222.760], ["M9", 76.520, 222.760], ["M9", 81.020, 222.760], ["M9", 85.520, 222.760], ["M9", 90.020, 222.760],
  ["M9", 72.020, 272.760], ["M9", 76.520, 272.760], ["M9", 81.020, 272.760], ["M9", 85.520, 272.760], ["M9", 90.020, 272.760],
  ["M9", 72.020, 322.760], ["M9", 76.520, 322.760], ["M9", 81.020, 322.760], ["M9", 85.520, 322.760], ["M9", 90.020, 322.760],
  ["M9", 72.020, 372.760], ["M9", 76.520, 372.760], ["M9", 81.020, 372.760], ["M9", 85.520, 372.760], ["M9", 90.020, 372.760],
  ["M9", 122.020, 22.760], ["M9", 126.520, 22.760], ["M9", 131.020, 22.760], ["M9", 135.520, 22.760], ["M9", 140.020, 22.760],
  ["M9", 122.020, 72.760], ["M9", 126.520, 72.760], ["M9", 131.020, 72.760], ["M9", 135.520, 72.760], ["M9", 140.020, 72.760],
  ["M9", 122.020, 122.760], ["M9", 126.520, 122.760], ["M9", 131.020, 122.760], ["M9", 135.520, 122.760], ["M9", 140.020, 122.760],
  ["M9", 122.020, 172.760], ["M9", 126.520, 172.760], ["M9", 131.020, 172.760], ["M9", 135.520, 172.760], ["M9", 140.020, 172.760],
  ["M9", 122.020, 222.760], ["M9", 126.520, 222.760], ["M9", 131.020, 222.760], ["M9", 135.520, 222.760], ["M9", 140.020, 222.760],
  ["M9", 122.020, 272.760], ["M9", 126.520, 272.760], ["M9", 131.020, 272.760], ["M9", 135.520, 272.760], ["M9", 140.020, 272.760],
  ["M9", 122.020, 322.760], ["M9", 126.520, 322.760], ["M9", 131.020, 322.760], ["M9", 135.520, 322.760], ["M9", 140.020, 322.760],
  ["M9", 122.020, 372.760], ["M9", 126.520, 372.760], ["M9", 131.020, 372.760], ["M9", 135.520, 372.760], ["M9", 140.020, 372.760],
  ["M9", 172.020, 22.760], ["M9", 176.520, 22.760], ["M9", 181.020, 22.760], ["M9", 185.520, 22.760], ["M9", 190.020, 22.760],
  ["M9", 172.020, 72.760], ["M9", 176.520, 72.760], ["M9", 181.020, 72.760], ["M9", 185.520, 72.760], ["M9", 190.020, 72.760],
  ["M9", 172.020, 122.760], ["M9", 176.520, 122.760], ["M9", 181.020, 122.760], ["M9", 185.520, 122.760], ["M9", 190.020, 122.760],
  ["M9", 172.020, 172.760], ["M9", 176.520, 172.760], ["M9", 181.020, 172.760], ["M9", 185.520, 172.760], ["M9", 190.020, 172.760],
  ["M9", 172.020, 222.760], ["M9", 176.520, 222.760], ["M9", 181.020, 222.760], ["M9", 185.520, 222.760], ["M9", 190.020, 222.760],
  ["M9", 172.020, 272.760], ["M9", 176.520, 272.760], ["M9", 181.020, 272.760], ["M9", 185.520, 272.760], ["M9", 190.020, 272.760],
  ["M9", 172.020, 322.760], ["M9", 176.520, 322.760], ["M9", 181.020, 322.760], ["M9", 185.520, 322.760], ["M9", 190.020, 322.760],
  ["M9", 172.020, 372.760], ["M9", 176.520, 372.760], ["M9", 181.020, 372.760], ["M9", 185.520, 372.760], ["M9", 190.020, 372.760],
  ["M9", 222.020, 22.760], ["M9", 226.520, 22.760], ["M9", 231.020, 22.760], ["M9", 235.520, 22.760], ["M9", 240.020, 22.760],
  ["M9", 222.020, 72.760], ["M9", 226.520, 72.760], ["M9", 231.020, 72.760], ["M9", 235.520, 72.760], ["M9", 240.020, 72.760],
  ["M9", 222.020, 122.760], ["M9", 226.520, 122.760], ["M9", 231.020, 122.760], ["M9", 235.520, 122.760], ["M9", 240.020, 122.760],
  ["M9", 222.020, 172.760], ["M9", 226.520, 172.760], ["M9", 231.020, 172.760], ["M9", 235.520, 172.760], ["M9", 240.020, 172.760],
  ["M9", 222.020, 222.760], ["M9", 226.520, 222.760], ["M9", 231.020, 222.760], ["M9", 235.520, 222.760], ["M9", 240.020, 222.760],
  ["M9", 222.020, 272.760], ["M9", 226.520, 272.760], ["M9", 231.020, 272.760], ["M9", 235.520, 272.760], ["M9", 240.020, 272.760],
  ["M9", 222.020, 322.760], ["M9", 226.520, 322.760], ["M9", 231.020, 322.760], ["M9", 235.520, 322.760], ["M9", 240.020, 322.760],
  ["M9", 222.020, 372.760], ["M9", 226.520, 372.760], ["M9", 231.020, 372.760], ["M9", 235.520, 372.760], ["M9", 240.020, 372.760],
  ["M9", 272.020, 22.760], ["M9", 276.520, 22.760], ["M9", 281.020, 22.760], ["M9", 285.520, 22.760], ["M9", 290.020, 22.760],
  ["M9", 272.020, 72.760], ["M9", 276.520, 72.760], ["M9", 281.020, 72.760], ["M9", 285.520, 72.760], ["M9", 290.020, 72.760],
  ["M9", 272.020, 122.760], ["M9", 276.520, 122.760], ["M9", 281.020, 122.760], ["M9", 285.520, 122.760], ["M9", 290.020, 122.760],
  ["M9", 272.020, 172.760], ["M9", 276.520, 172.760], ["M9", 281.020, 172.760], ["M9", 285.520, 172.760], ["M9", 290.020, 172.760],
  ["M9", 272.020, 222.760], ["M9", 276.520, 222.760], ["M9", 281.020, 222.760], ["M9", 285.520, 222.760], ["M9", 290.020, 222.760],
  ["M9", 272.020, 272.760], ["M9", 276.520, 272.760], ["M9", 281.020, 272.760], ["M9", 285.520, 272.760], ["M9", 290.020, 272.760],
  ["M9", 272.020, 322.760], ["M9", 276.520, 322.760], ["M9", 281.020, 322.760], ["M9", 285.520, 322.760], ["M9", 290.020, 322.760],
  ["M9", 272.020, 372.760], ["M9", 276.520, 372.760], ["M9", 281.020, 372.760], ["M9", 285.520, 372.760], ["M9", 290.020, 372.760],
  ["M9", 322.020, 22.760], ["M9", 326.520, 22.760], ["M9", 331.020, 22.760], ["M9", 335.520, 22.760], ["M9", 340.020, 22.760],
  ["M9", 322.020, 72.760], ["M9", 326.520, 72.760], ["M9", 331.020, 72.760], ["M9", 335.520, 72.760], ["M9", 340.020, 72.760],
  ["M9", 322.020, 122.760], ["M9", 326.520, 122.760], ["M9", 331.020, 122.760], ["M9", 335.520, 122.760], ["M9", 340.020, 122.760],
  ["M9", 322.020, 172.760], ["M9", 326.520, 172.760], ["M9", 331.020, 172.760], ["M9", 335.520, 172.760], ["M9", 340.020, 172.760],
  ["M9", 322.020, 222.760], ["M9", 326.520, 222.760], ["M9", 331.020, 222.760], ["M9", 335.520, 222.760], ["M9", 340.020, 222.760],
  ["M9", 322.020, 272.760], ["M9", 326.520, 272.760], ["M9", 331.020, 272.760], ["M9", 335.520, 272.760], ["M9", 340.020, 272.760],
  ["M9", 322.020, 322.760], ["M9", 326.520, 322.760], ["M9", 331.020, 322.760], ["M9", 335.520, 322.760], ["M9", 340.020, 322.760],
  ["M9", 322.020, 372.760], ["M9", 326.520, 372.760], ["M9", 331.020, 372.760], ["M9", 335.520, 372.760], ["M9", 340.020, 372.760]
]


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
sdc = ["constraints/pf_cluster_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pf_cluster_b0_shift.sdc"]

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
