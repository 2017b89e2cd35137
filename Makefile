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

.PHONY: engine-synth engine-floorplan engine-place engine-place-report engine-clean
engine-synth:
	$(ENGINE_FLOW) synth

engine-floorplan:
	$(ENGINE_FLOW) floorplan

engine-place:
	$(ENGINE_FLOW) place
	$(MAKE) --no-print-directory engine-place-report

engine-place-report:
	$(ENGINE_FLOW) RUN_SCRIPT=flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_place_report run

engine-clean:
	rm -rf $(ENGINE_WORK)/results $(ENGINE_WORK)/logs $(ENGINE_WORK)/reports $(ENGINE_WORK)/objects

# ---------------------------------------------------------------------------
# Cluster top pf_cluster
