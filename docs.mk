# Documentation pictures

# Unit picture of the routed top for the README, from the variant that sign-off judges unless
# FLOW_VARIANT names another
UNITS_VARIANT ?= $(or $(FLOW_VARIANT),$(SIGNOFF_VARIANT))
UNITS_PICTURE = runs/cluster/pf_cluster_units.png

.PHONY: cluster-units-picture
cluster-units-picture:
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -python -no_splash flow/cluster/picture_floorplan.py \
	  $(CLUSTER_WORK)/results/asap7/pf_cluster/$(UNITS_VARIANT)/6_final.odb $(ENGINE_RESULTS)/6_final.odb $(UNITS_PICTURE)
