# Detailed route setup

# Straighten the pass-through hops, then lift the long clock leaf runs off M2
source $::env(CLUSTER_FLOW)/hop_guides.tcl
source $::env(CLUSTER_FLOW)/clock_guides.tcl
