# Revision B0 by ECO on the routed A0 levels (make engine-b0, make cluster-b0)

ECO_THREADS ?= 4
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(ECO_THREADS)

# ---------------------------------------------------------------------------
# Engine

ENGINE_B0_WORK = build/engine_b0
ENGINE_B0_START = $(ENGINE_B0_WORK)/a0
ENGINE_B0_RESULTS = $(ENGINE_B0_WORK)/results/asap7/pf_engine/base
ENGINE_B0_REPORTS = $(ENGINE_B0_WORK)/reports/asap7/pf_engine/base
ENGINE_B0_FLOW = $(ECO_ORFS) DESIGN_CONFIG=flow/engine/config.mk WORK_HOME=$(ENGINE_B0_WORK) DONT_USE_CELLS="$(ASAP7_DONT_USE)"

# Repair margins: data nets to 15% under 110 ps, as in the A0 flow, and hold to 5 ps over B0's 10 ps of
# uncertainty, because hold inside a block can come out a few ps worse when timed flat at the top
ENGINE_B0_SLEW_MARGIN ?= 15
ENGINE_B0_HOLD_MARGIN ?= 5

.PHONY: engine-b0 engine-b0-eco engine-b0-finish engine-b0-final-report engine-b0-views engine-b0-changes
engine-b0:
	$(MAKE) --no-print-directory engine-b0-eco engine-b0-finish engine-b0-views engine-b0-changes

# Copy the signed-off A0 database, then repair it for B0 and route the changes
engine-b0-eco:
	mkdir -p $(ENGINE_B0_START) $(ENGINE_B0_RESULTS)
	cp $(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.spef $(ENGINE_RESULTS)/6_final.v $(ENGINE_B0_START)/
	$(ENGINE_B0_FLOW) ECO_START_ODB=$(ENGINE_B0_START)/6_final.odb ECO_START_SPEF=$(ENGINE_B0_START)/6_final.spef \
	  ECO_SDC=constraints/pf_engine_b0_eco.sdc ECO_SLEW_MARGIN=$(ENGINE_B0_SLEW_MARGIN) \
	  ECO_HOLD_MARGIN=$(ENGINE_B0_HOLD_MARGIN) RUN_SCRIPT=eco/b0.tcl RUN_LOG_NAME_STEM=6_0_eco run

# Extraction, final database and netlist, and the merged GDS, as the A0 flow's finish stage writes them
engine-b0-finish:
	cp $(ENGINE_B0_RESULTS)/6_1_fill.sdc $(ENGINE_B0_RESULTS)/6_final.sdc
	$(ENGINE_B0_FLOW) do-6_report do-gds
	$(MAKE) --no-print-directory engine-b0-final-report

# Setup and hold in the functional mode from the B0 extraction, read at each corner. Shift mode is judged by sign-off
# and the flat timing check.
engine-b0-final-report:
	$(ENGINE_B0_FLOW) REPORT_ODB=$(ENGINE_B0_RESULTS)/6_final.odb REPORT_SPEF=$(ENGINE_B0_RESULTS)/6_final.spef \
	  REPORT_SDC=constraints/pf_engine_b0_func.sdc REPORT_CLOCK_TREE=1 REPORT_FILE=$(ENGINE_B0_REPORTS)/6_final_report.rpt \
	  RUN_SCRIPT=flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=6_final_report run

# Hand-off views, each corner's Liberty in a session of its own as for A0
ENGINE_B0_VIEWS = $(ENGINE_B0_WORK)/views
engine-b0-views:
	mkdir -p $(ENGINE_B0_VIEWS)
	for corner in slow fast typical; do \
	  $(ENGINE_B0_FLOW) CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    VIEWS_DIR=$(abspath $(ENGINE_B0_VIEWS)) VIEWS_ODB=$(ENGINE_B0_RESULTS)/6_final.odb \
	    VIEWS_SPEF=$(ENGINE_B0_RESULTS)/6_final.spef VIEWS_SDC=constraints/pf_engine_b0_views.sdc \
	    RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner run || exit 1; \
	done
	cp $(ENGINE_B0_RESULTS)/6_final.gds $(ENGINE_B0_VIEWS)/pf_engine.gds
	cp $(ENGINE_B0_RESULTS)/6_final.v $(ENGINE_B0_VIEWS)/pf_engine.v
	cp $(ENGINE_B0_RESULTS)/6_final.spef $(ENGINE_B0_VIEWS)/pf_engine.spef
	cp $(ENGINE_B0_RESULTS)/6_final.odb $(ENGINE_B0_VIEWS)/pf_engine.odb
	cp constraints/pf_engine_b0_func.sdc constraints/pf_engine_b0_shift.sdc constraints/pf_engine_b0_clock.sdc \
	  constraints/pf_engine_ports.sdc $(ENGINE_B0_VIEWS)/

# Every instance that B0 adds or changes, from the A0 and B0 databases, against 3% of the engine's instances
engine-b0-changes:
	CHANGES_A0=$(ENGINE_B0_START)/6_final.odb CHANGES_B0=$(ENGINE_B0_RESULTS)/6_final.odb \
	  CHANGES_NOTE=runs/engine/b0_changes.rst CHANGES_TITLE="Engine B0 instance changes" \
	  CHANGES_SCOPE="The engine's layout is the same in all eight placements, so the list holds for each of them." \
	  openroad -exit -no_init -no_splash -threads $(ECO_THREADS) eco/changes.tcl

# ---------------------------------------------------------------------------
# Own checks on the B0 engine, with the A0 check scripts

ENGINE_B0_FINAL = $(ENGINE_B0_RESULTS)/6_final
ENGINE_B0_CHECKS = $(CHECKS)/engine_b0

.PHONY: checks-engine-b0 checks-engine-b0-scan checks-engine-b0-x checks-engine-b0-timing checks-engine-b0-targets
checks-engine-b0: checks-engine-b0-scan checks-engine-b0-x checks-engine-b0-timing checks-engine-b0-targets
	@echo "checks-engine-b0: every check passed"

$(ENGINE_B0_CHECKS)/scan_chains.txt: $(ENGINE_B0_FINAL).odb flow/checks/scan_chains.tcl
	mkdir -p $(@D)
	CHECK_ODB=$< CHECK_RECORD=$@ openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) flow/checks/scan_chains.tcl

checks-engine-b0-scan: $(ENGINE_B0_CHECKS)/scan_chains.txt $(CHECKS)/cells.v
	python3 flow/checks/scan_shift.py --top pf_engine --netlist $(ENGINE_B0_FINAL).v --models $(CHECK_MODELS) \
	  --record $< --clock clk --set test_mode=1 --set scan_en=1 --set rst_n=1 --workdir $(ENGINE_B0_CHECKS)/scan_shift

checks-engine-b0-x: $(CHECKS)/cells.v
	python3 flow/checks/control_x.py --top pf_engine --netlist $(ENGINE_B0_FINAL).v --models $(CHECK_MODELS) \
	  --clock clk=0.943 --reset rst_n $(addprefix --output ,$(ENGINE_CONTROLS)) --workdir $(ENGINE_B0_CHECKS)/control_x

# Flat timing and clock skew with B0's constraints
checks-engine-b0-timing:
	python3 flow/checks/flat_timing.py --top pf_engine --netlist $(ENGINE_B0_FINAL).v \
	  --spef slow=$(ENGINE_B0_FINAL).spef --spef fast=$(ENGINE_B0_FINAL).spef \
	  --mode func=constraints/pf_engine_b0_func.sdc --mode shift=constraints/pf_engine_b0_shift.sdc \
	  --scan-enable shift=scan_en $(addprefix --macro ,$(SRAM_MACROS)) --jobs $(CHECKS_THREADS) \
	  --workdir $(ENGINE_B0_CHECKS)/flat_timing

# Hold buffers, SLVT share and starting utilization, then the instances touched against 3%
checks-engine-b0-targets:
	CHECK_ODB=$(ENGINE_B0_FINAL).odb CHECK_START_ODB=$(ENGINE_RESULTS)/2_floorplan.odb \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) flow/checks/targets.tcl
	CHANGES_A0=$(ENGINE_B0_START)/6_final.odb CHANGES_B0=$(ENGINE_B0_FINAL).odb \
	  CHANGES_NOTE=$(ENGINE_B0_CHECKS)/b0_changes.rst CHANGES_TITLE="Engine B0 instance changes" \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) eco/changes.tcl

# ---------------------------------------------------------------------------
# Top, built around the B0 engine's views

# The routed A0 variant (FLOW_VARIANT) that the ECO starts from. Data nets are repaired to 10% under 110 ps, as
# in the top's A0 flow, and hold to 2 ps over B0's uncertainty, for the spread between the flow's extraction and
# sign-off's. Output ports over the limit get repeaters down their channel first (PORT_REPEATER_SPAN and
# PORT_REPEATER_CELL in the top's config). Detailed routing keeps the closure ECO's two passes
# (ECO_ROUTE_END_ITERATION in the top's config).
CLUSTER_B0_VARIANT ?= base
CLUSTER_B0_WORK = build/cluster_b0
CLUSTER_B0_A0 = $(CLUSTER_WORK)/results/asap7/pf_cluster/$(CLUSTER_B0_VARIANT)
CLUSTER_B0_START = $(CLUSTER_B0_WORK)/a0/$(CLUSTER_B0_VARIANT)
CLUSTER_B0_RESULTS = $(CLUSTER_B0_WORK)/results/asap7/pf_cluster/$(CLUSTER_B0_VARIANT)
CLUSTER_B0_REPORTS = $(CLUSTER_B0_WORK)/reports/asap7/pf_cluster/$(CLUSTER_B0_VARIANT)
CLUSTER_B0_FLOW = $(ECO_ORFS) DESIGN_CONFIG=flow/cluster/config.mk WORK_HOME=$(CLUSTER_B0_WORK) \
  FLOW_VARIANT=$(CLUSTER_B0_VARIANT) DONT_USE_CELLS="$(ASAP7_DONT_USE)" ENGINE_VIEWS=$(abspath $(ENGINE_B0_VIEWS))
CLUSTER_B0_SLEW_MARGIN ?= 10
CLUSTER_B0_HOLD_MARGIN ?= 2
# Router markers that may remain, for a start that already holds some
CLUSTER_B0_MARKERS ?= 0
CLUSTER_B0_NOTE ?= runs/cluster/b0_changes.rst

.PHONY: cluster-b0 cluster-b0-eco cluster-b0-vt cluster-b0-finish cluster-b0-final-report cluster-b0-views cluster-b0-changes
cluster-b0:
	$(MAKE) --no-print-directory cluster-b0-eco cluster-b0-finish cluster-b0-changes

# Copy the routed A0 top, then repair it for B0 against the engine's B0 views and route the changes
cluster-b0-eco:
	test -f $(ENGINE_B0_VIEWS)/pf_engine_slow.lib -a -f $(ENGINE_B0_VIEWS)/pf_engine_fast.lib
	mkdir -p $(CLUSTER_B0_START) $(CLUSTER_B0_RESULTS)
	cp $(CLUSTER_B0_A0)/6_final.odb $(CLUSTER_B0_A0)/6_final.spef $(CLUSTER_B0_A0)/6_final.v \
	  $(CLUSTER_B0_A0)/1_2_yosys.v $(CLUSTER_B0_START)/
	$(CLUSTER_B0_FLOW) ECO_START_ODB=$(CLUSTER_B0_START)/6_final.odb ECO_START_SPEF=$(CLUSTER_B0_START)/6_final.spef \
	  ECO_SDC=constraints/pf_cluster_b0_eco.sdc ECO_SLEW_MARGIN=$(CLUSTER_B0_SLEW_MARGIN) \
	  ECO_HOLD_MARGIN=$(CLUSTER_B0_HOLD_MARGIN) ECO_MARKER_LIMIT=$(CLUSTER_B0_MARKERS) \
	  ECO_PRE_REPAIR_TCL=$(abspath eco/port_repeaters.tcl) \
	  ECO_PRE_LEGALIZE_TCL=$(abspath flow/cluster/legalize.tcl) ECO_PRE_ROUTE_TCL=$(abspath eco/stranded.tcl) \
	  RUN_SCRIPT=eco/b0.tcl RUN_LOG_NAME_STEM=6_0_eco run

# Revision B0 of the top by threshold-voltage swaps alone (flow/cluster/eco_vt.tcl with B0's functional
# constraints): no cell moves and no wire is routed again, so the A0 top's routing stands. On the eighth pass the
# buffering ECO above freed 2,992 nets and reached 18,206 router violations in its first pass.
cluster-b0-vt:
	test -f $(ENGINE_B0_VIEWS)/pf_engine_slow.lib -a -f $(ENGINE_B0_VIEWS)/pf_engine_fast.lib
	mkdir -p $(CLUSTER_B0_START) $(CLUSTER_B0_RESULTS) $(CLUSTER_B0_REPORTS)
	cp $(CLUSTER_B0_A0)/6_final.odb $(CLUSTER_B0_A0)/6_final.spef $(CLUSTER_B0_A0)/6_final.v \
	  $(CLUSTER_B0_A0)/1_2_yosys.v $(CLUSTER_B0_START)/
	cp $(CLUSTER_B0_A0)/6_final.sdc $(CLUSTER_B0_RESULTS)/6_1_fill.sdc
	$(CLUSTER_B0_FLOW) ECO_ODB=$(abspath $(CLUSTER_B0_START))/6_final.odb \
	  ECO_SPEF=$(abspath $(CLUSTER_B0_START))/6_final.spef ECO_SDC=constraints/pf_cluster_b0_func.sdc \
	  ECO_HOLD_MARGIN=$(CLUSTER_B0_HOLD_MARGIN) ECO_CLOCK_GATES=0 ECO_SKEW=0 ECO_CLOCK_SLEW=0 ECO_OUT_ODB=$(abspath $(CLUSTER_B0_RESULTS))/6_1_fill.odb \
	  RUN_SCRIPT=flow/cluster/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt run
	$(MAKE) --no-print-directory cluster-b0-finish cluster-b0-changes

# make signoff writes the final report in the B0 checks lane instead, beside the B0 sign-off (CLUSTER_B0_FINAL_REPORT=0)
CLUSTER_B0_FINAL_REPORT ?= 1
cluster-b0-finish:
	cp $(CLUSTER_B0_RESULTS)/6_1_fill.sdc $(CLUSTER_B0_RESULTS)/6_final.sdc
	$(CLUSTER_B0_FLOW) $(if $(filter 1,$(FINISH_REPORT_LIGHT)),$(LIGHT_REPORT)) do-6_report do-gds
	if [ "$(CLUSTER_B0_FINAL_REPORT)" = 1 ]; then $(MAKE) --no-print-directory cluster-b0-final-report; fi

cluster-b0-final-report:
	$(CLUSTER_B0_FLOW) PLAN_CELLS=17000 REPORT_ODB=$(CLUSTER_B0_RESULTS)/6_final.odb \
	  REPORT_SPEF=$(CLUSTER_B0_RESULTS)/6_final.spef REPORT_SDC=constraints/pf_cluster_b0_func.sdc REPORT_CLOCK_TREE=1 \
	  REPORT_FILE=$(CLUSTER_B0_REPORTS)/6_final_report.rpt RUN_SCRIPT=flow/scripts/report_placed.tcl \
	  RUN_LOG_NAME_STEM=6_final_report run

# Hand-off views of the B0 top, each corner's Liberty in a session of its own as for A0
CLUSTER_B0_VIEWS = $(CLUSTER_B0_WORK)/views/$(CLUSTER_B0_VARIANT)
cluster-b0-views:
	mkdir -p $(CLUSTER_B0_VIEWS)
	for corner in slow fast typical; do \
	  $(CLUSTER_B0_FLOW) CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(ENGINE_B0_VIEWS))/pf_engine_typical.lib' \
	    VIEWS_DIR=$(abspath $(CLUSTER_B0_VIEWS)) VIEWS_ODB=$(CLUSTER_B0_RESULTS)/6_final.odb \
	    VIEWS_SPEF=$(CLUSTER_B0_RESULTS)/6_final.spef VIEWS_SDC=constraints/pf_cluster_b0_views.sdc \
	    RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner run || exit 1; \
	done
	cp $(CLUSTER_B0_RESULTS)/6_final.gds $(CLUSTER_B0_VIEWS)/pf_cluster.gds
	cp $(CLUSTER_B0_RESULTS)/6_final.v $(CLUSTER_B0_VIEWS)/pf_cluster.v
	cp $(CLUSTER_B0_RESULTS)/6_final.spef $(CLUSTER_B0_VIEWS)/pf_cluster.spef
	cp $(CLUSTER_B0_RESULTS)/6_final.odb $(CLUSTER_B0_VIEWS)/pf_cluster.odb
	cp constraints/pf_cluster_b0_func.sdc constraints/pf_cluster_b0_shift.sdc constraints/pf_cluster_b0_clock.sdc \
	  constraints/pf_cluster_ports.sdc $(CLUSTER_B0_VIEWS)/

# The top's own changes: those inside the engines are listed once, in the engine's list
cluster-b0-changes:
	CHANGES_A0=$(CLUSTER_B0_START)/6_final.odb CHANGES_B0=$(CLUSTER_B0_RESULTS)/6_final.odb \
	  CHANGES_NOTE=$(CLUSTER_B0_NOTE) CHANGES_TITLE="Top B0 instance changes" \
	  CHANGES_SCOPE="Changes inside the engines are listed once, in the engine's own list, and are not repeated here." \
	  openroad -exit -no_init -no_splash -threads $(ECO_THREADS) eco/changes.tcl

# ---------------------------------------------------------------------------
# Own checks on the B0 top, with the B0 engine's netlist and parasitics in each of its eight instances

CLUSTER_B0_FINAL = $(CLUSTER_B0_RESULTS)/6_final
CLUSTER_B0_CHECKS = $(CHECKS)/cluster_b0/$(CLUSTER_B0_VARIANT)

.PHONY: checks-cluster-b0 checks-cluster-b0-scan checks-cluster-b0-x checks-cluster-b0-timing checks-cluster-b0-targets
checks-cluster-b0: checks-cluster-b0-scan checks-cluster-b0-x checks-cluster-b0-timing checks-cluster-b0-targets
	@echo "checks-cluster-b0: every check passed"

$(CLUSTER_B0_CHECKS)/scan_chains.txt: $(CLUSTER_B0_FINAL).odb $(ENGINE_B0_CHECKS)/scan_chains.txt flow/checks/scan_chains.tcl
	mkdir -p $(@D)
	CHECK_ODB=$< CHECK_RECORD=$@ CHECK_BLOCK_RECORDS=pf_engine=$(ENGINE_B0_CHECKS)/scan_chains.txt \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) flow/checks/scan_chains.tcl

checks-cluster-b0-scan: $(CLUSTER_B0_CHECKS)/scan_chains.txt $(CHECKS)/cells.v
	python3 flow/checks/scan_shift.py --top pf_cluster --netlist $(CLUSTER_B0_FINAL).v $(ENGINE_B0_FINAL).v \
	  --models $(CHECK_MODELS) --record $< --clock clk --clock pclk \
	  --set test_mode=1 --set scan_en=1 --set rst_n=1 --set presetn=1 \
	  --simulator $(CLUSTER_SCAN_SIMULATOR) --workdir $(CLUSTER_B0_CHECKS)/scan_shift

checks-cluster-b0-x: $(CHECKS)/cells.v
	python3 flow/checks/control_x.py --top pf_cluster --netlist $(CLUSTER_B0_FINAL).v $(ENGINE_B0_FINAL).v \
	  --models $(CHECK_MODELS) --clock clk=0.943 --clock pclk=5.0 --reset rst_n --reset presetn \
	  $(addprefix --output ,$(CLUSTER_CONTROLS)) --workdir $(CLUSTER_B0_CHECKS)/control_x

checks-cluster-b0-timing:
	python3 flow/checks/flat_timing.py --top pf_cluster --netlist $(CLUSTER_B0_FINAL).v $(ENGINE_B0_FINAL).v \
	  --spef slow=$(CLUSTER_B0_FINAL).spef --spef fast=$(CLUSTER_B0_FINAL).spef \
	  --block 'u_engine_*:slow=$(ENGINE_B0_FINAL).spef' --block 'u_engine_*:fast=$(ENGINE_B0_FINAL).spef' \
	  --mode func=constraints/pf_cluster_b0_func.sdc --mode shift=constraints/pf_cluster_b0_shift.sdc \
	  --scan-enable shift=scan_en $(addprefix --macro ,$(SRAM_MACROS)) --jobs 2 \
	  --workdir $(CLUSTER_B0_CHECKS)/flat_timing

checks-cluster-b0-targets:
	CHECK_ODB=$(CLUSTER_B0_FINAL).odb openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) flow/checks/targets.tcl
	CHANGES_A0=$(CLUSTER_B0_START)/6_final.odb CHANGES_B0=$(CLUSTER_B0_FINAL).odb \
	  CHANGES_NOTE=$(CLUSTER_B0_CHECKS)/b0_changes.rst CHANGES_TITLE="Top B0 instance changes" \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) eco/changes.tcl
