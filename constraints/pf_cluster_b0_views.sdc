# Cluster constraints for the timing views, revision B0

# The test controls are left free, so that the views also carry the scan arcs
set timing_view 1
source constraints/pf_cluster_b0_clock.sdc

source constraints/pf_cluster_ports.sdc
