# Blenny-PF prefilter cluster

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

# The platform sets DONT_USE_CELLS itself, so the list must come from the command line.
# DFFHQx4 has no scan twin, and every flop is swapped for a scan flop after synthesis.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: all
all: engine-place

# ---------------------------------------------------------------------------
# Engine partition pf_engine

ENGINE_WORK = build/engine
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/pf_engine/base
ENGINE_FLOW = $(ORFS) DESIGN_CONFIG=flow/engine/config.mk WORK_HOME=$(ENGINE_WORK) DONT_USE_CELLS="$(ASAP7_DONT_USE)"

.PHONY: engine-synth engine-floorplan engine-place engine-place-report engine-cts engine-grt engine-route engine-finish \
  engine-final-report engine-views engine-picture engine-clean
engine-synth:
	$(ENGINE_FLOW) synth

engine-floorplan:
	$(ENGINE_FLOW) floorplan

engine-place:
	$(ENGINE_FLOW) place
	$(MAKE) --no-print-directory engine-place-report

engine-place-report:
	$(ENGINE_FLOW) RUN_SCRIPT=flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_place_report run

engine-cts:
	$(ENGINE_FLOW) cts

engine-grt:
	$(ENGINE_FLOW) grt

engine-route:
	$(ENGINE_FLOW) route

# Fill, final report with extraction, and the merged GDS
engine-finish:
	$(ENGINE_FLOW) finish
	$(MAKE) --no-print-directory engine-final-report

# Setup and hold from the extracted parasitics, read at each corner
engine-final-report:
	$(ENGINE_FLOW) REPORT_ODB=$(ENGINE_RESULTS)/6_final.odb REPORT_SPEF=$(ENGINE_RESULTS)/6_final.spef REPORT_CLOCK_TREE=1 \
	  REPORT_FILE=$(ENGINE_WORK)/reports/asap7/pf_engine/base/6_final_report.rpt \
	  RUN_SCRIPT=flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=6_final_report run

# Hand-off views for the top: each corner's Liberty is written in a session that loads
# that corner alone, since with several loaded every view gets the slow corner's delays
ENGINE_VIEWS = $(ENGINE_WORK)/views
engine-views:
	mkdir -p $(ENGINE_VIEWS)
	for corner in slow fast typical; do \
	  $(ENGINE_FLOW) CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' VIEWS_DIR=$(abspath $(ENGINE_VIEWS)) \
	    RUN_SCRIPT=flow/engine/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner run || exit 1; \
	done
	cp $(ENGINE_RESULTS)/6_final.gds $(ENGINE_VIEWS)/pf_engine.gds
	cp $(ENGINE_RESULTS)/6_final.v $(ENGINE_VIEWS)/pf_engine.v
	cp $(ENGINE_RESULTS)/6_final.spef $(ENGINE_VIEWS)/pf_engine.spef
	cp constraints/pf_engine_func.sdc constraints/pf_engine_clock.sdc constraints/pf_engine_ports.sdc $(ENGINE_VIEWS)/

# Small picture of the routed engine for the run records
PYTHON_EXE ?= python3
engine-picture:
	$(PYTHON_EXE) flow/engine/picture.py $(ENGINE_RESULTS)/6_final.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp runs/engine/pf_engine.png

engine-clean:
	rm -rf $(ENGINE_WORK)/results $(ENGINE_WORK)/logs $(ENGINE_WORK)/reports $(ENGINE_WORK)/objects

# ---------------------------------------------------------------------------
# Cluster top pf_cluster

CLUSTER_WORK = build/cluster
CLUSTER_REPORTS = $(CLUSTER_WORK)/reports/asap7/pf_cluster/base
CLUSTER_FLOW = $(ORFS) DESIGN_CONFIG=flow/cluster/config.mk WORK_HOME=$(CLUSTER_WORK) DONT_USE_CELLS="$(ASAP7_DONT_USE)"

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-spine cluster-clean
cluster-synth:
	$(CLUSTER_FLOW) synth

cluster-floorplan:
	$(CLUSTER_FLOW) floorplan

cluster-place:
	$(CLUSTER_FLOW) place

# Global route of the placed top, to confirm the height of the spine
cluster-spine: cluster-place
	QT_QPA_PLATFORM=offscreen $(CLUSTER_FLOW) RUN_SCRIPT=flow/cluster/spine_route.tcl RUN_LOG_NAME_STEM=spine_route OR_ARGS=-gui run
	python3 flow/cluster/congestion_map.py $(CLUSTER_REPORTS)/spine_congestion.csv $(CLUSTER_REPORTS)/spine_congestion.png \
	  --boxes $(CLUSTER_REPORTS)/spine_boxes.txt

cluster-clean:
	rm -rf $(CLUSTER_WORK)/results $(CLUSTER_WORK)/logs $(CLUSTER_WORK)/reports $(CLUSTER_WORK)/objects

# ---------------------------------------------------------------------------
# Continuous integration

include ci.mk
