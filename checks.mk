# Own sign-off checks (make checks-engine, make checks-cluster)

CHECKS = build/checks
CHECKS_THREADS ?= 4
CHECKS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(CHECKS_THREADS)
CHECK_MODELS = $(CHECKS)/cells.v $(sort $(wildcard rtl/models/*.sv))
SRAM_MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_64x21 fakeregfile_64x64

# Routed databases, netlists and parasitics of each level. Each SPEF can be given on the command line, for
# instance the sign-off run's extraction (parasitics/SS.spef and FF.spef under its output folder).
ENGINE_FINAL = $(ENGINE_RESULTS)/6_final
ENGINE_SPEF_SLOW ?= $(ENGINE_FINAL).spef
ENGINE_SPEF_FAST ?= $(ENGINE_FINAL).spef
CLUSTER_VARIANT ?= base
CLUSTER_FINAL = $(CLUSTER_WORK)/results/asap7/pf_cluster/$(CLUSTER_VARIANT)/6_final
CLUSTER_SPEF_SLOW ?= $(CLUSTER_FINAL).spef
CLUSTER_SPEF_FAST ?= $(CLUSTER_FINAL).spef

# Outputs whose value must be known after reset
ENGINE_CONTROLS = idle cand_valid rel_valid err_parity perf_walk perf_full
CLUSTER_CONTROLS = hdr_ready pay_ready cand_valid apb_pready apb_pslverr

.PHONY: checks-engine checks-engine-scan checks-engine-x checks-engine-timing checks-engine-targets \
  checks-cluster checks-cluster-scan checks-cluster-x checks-cluster-timing checks-cluster-targets checks-cluster-nested
checks-engine: checks-engine-scan checks-engine-x checks-engine-timing checks-engine-targets
	@echo "checks-engine: every check passed"

checks-cluster: checks-cluster-scan checks-cluster-x checks-cluster-timing checks-cluster-targets checks-cluster-nested
	@echo "checks-cluster: every check passed"

$(CHECKS)/cells.v: flow/checks/cell_models.py
	mkdir -p $(@D)
	python3 flow/checks/cell_models.py $@

# ---------------------------------------------------------------------------
# Engine

# Chain record from the routed database, then a shift through the chain
$(CHECKS)/engine/scan_chains.txt: $(ENGINE_FINAL).odb flow/checks/scan_chains.tcl
	CHECK_ODB=$< CHECK_RECORD=$@ openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) flow/checks/scan_chains.tcl

checks-engine-scan: $(CHECKS)/engine/scan_chains.txt $(CHECKS)/cells.v
	python3 flow/checks/scan_shift.py --top pf_engine --netlist $(ENGINE_FINAL).v --models $(CHECK_MODELS) \
	  --record $< --clock clk --set test_mode=1 --set scan_en=1 --set rst_n=1 --workdir $(CHECKS)/engine/scan_shift

checks-engine-x: $(CHECKS)/cells.v
	python3 flow/checks/control_x.py --top pf_engine --netlist $(ENGINE_FINAL).v --models $(CHECK_MODELS) \
	  --clock clk=0.943 --reset rst_n $(addprefix --output ,$(ENGINE_CONTROLS)) --workdir $(CHECKS)/engine/control_x

checks-engine-timing:
	python3 flow/checks/flat_timing.py --top pf_engine --netlist $(ENGINE_FINAL).v \
	  --spef slow=$(ENGINE_SPEF_SLOW) --spef fast=$(ENGINE_SPEF_FAST) \
	  --mode func=constraints/pf_engine_func.sdc --mode shift=constraints/pf_engine_shift.sdc --scan-enable shift=scan_en \
	  $(addprefix --macro ,$(SRAM_MACROS)) --jobs $(CHECKS_THREADS) --workdir $(CHECKS)/engine/flat_timing

# Hold buffers, SLVT share and starting utilization, then the B0 count in a flow session of its own
checks-engine-targets:
	CHECK_ODB=$(ENGINE_FINAL).odb CHECK_START_ODB=$(ENGINE_RESULTS)/2_floorplan.odb \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) flow/checks/targets.tcl
	$(CHECKS_ORFS) DESIGN_CONFIG=flow/engine/config.mk WORK_HOME=$(CHECKS)/engine/flow DONT_USE_CELLS="$(ASAP7_DONT_USE)" \
	  B0_ODB=$(ENGINE_FINAL).odb B0_SPEF=$(ENGINE_SPEF_SLOW) B0_REPORT=$(abspath $(CHECKS)/engine/b0_count.rpt) \
	  RUN_SCRIPT=flow/scripts/count_b0.tcl RUN_LOG_NAME_STEM=b0_count run

# ---------------------------------------------------------------------------
# Cluster, with the routed engine's netlist and parasitics in each of its eight instances

$(CHECKS)/cluster/scan_chains.txt: $(CLUSTER_FINAL).odb $(CHECKS)/engine/scan_chains.txt flow/checks/scan_chains.tcl
	CHECK_ODB=$< CHECK_RECORD=$@ CHECK_BLOCK_RECORDS=pf_engine=$(CHECKS)/engine/scan_chains.txt \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) flow/checks/scan_chains.tcl

# Icarus takes minutes over the eight engines; CLUSTER_SCAN_SIMULATOR=verilator is faster but two-state
CLUSTER_SCAN_SIMULATOR ?= icarus
checks-cluster-scan: $(CHECKS)/cluster/scan_chains.txt $(CHECKS)/cells.v
	python3 flow/checks/scan_shift.py --top pf_cluster --netlist $(CLUSTER_FINAL).v $(ENGINE_FINAL).v \
	  --models $(CHECK_MODELS) --record $< --clock clk --clock pclk \
	  --set test_mode=1 --set scan_en=1 --set rst_n=1 --set presetn=1 \
	  --simulator $(CLUSTER_SCAN_SIMULATOR) --workdir $(CHECKS)/cluster/scan_shift

checks-cluster-x: $(CHECKS)/cells.v
	python3 flow/checks/control_x.py --top pf_cluster --netlist $(CLUSTER_FINAL).v $(ENGINE_FINAL).v \
	  --models $(CHECK_MODELS) --clock clk=0.943 --clock pclk=5.0 --reset rst_n --reset presetn \
	  $(addprefix --output ,$(CLUSTER_CONTROLS)) --workdir $(CHECKS)/cluster/control_x

checks-cluster-timing:
	python3 flow/checks/flat_timing.py --top pf_cluster --netlist $(CLUSTER_FINAL).v $(ENGINE_FINAL).v \
	  --spef slow=$(CLUSTER_SPEF_SLOW) --spef fast=$(CLUSTER_SPEF_FAST) \
	  --block 'u_engine_*:slow=$(ENGINE_SPEF_SLOW)' --block 'u_engine_*:fast=$(ENGINE_SPEF_FAST)' \
	  --mode func=constraints/pf_cluster_func.sdc --mode shift=constraints/pf_cluster_shift.sdc --scan-enable shift=scan_en \
	  $(addprefix --macro ,$(SRAM_MACROS)) --jobs 2 --workdir $(CHECKS)/cluster/flat_timing

checks-cluster-targets:
	CHECK_ODB=$(CLUSTER_FINAL).odb openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) flow/checks/targets.tcl
	$(CHECKS_ORFS) DESIGN_CONFIG=flow/cluster/config.mk FLOW_VARIANT=$(CLUSTER_VARIANT) WORK_HOME=$(CHECKS)/cluster/flow \
	  DONT_USE_CELLS="$(ASAP7_DONT_USE)" B0_ODB=$(abspath $(CLUSTER_FINAL).odb) B0_SPEF=$(abspath $(CLUSTER_SPEF_SLOW)) \
	  B0_REPORT=$(abspath $(CHECKS)/cluster/b0_count.rpt) RUN_SCRIPT=flow/scripts/count_b0.tcl RUN_LOG_NAME_STEM=b0_count run

# Sign-off leaves out markers on the pins of the top's own black boxes, but not on those of the SRAMs inside an
# engine, whose empty GDS leaves the grid's M4 via pads standing alone. Each such marker must lie on an SRAM supply pin.
NESTED_VIOLATIONS ?= build/signoff/pf_cluster/drc/violations.txt
NESTED_RULES ?= M4.W.3
NESTED_LEFS = $(filter %.lef,$(shell $(CHECKS_ORFS) DESIGN_CONFIG=flow/engine/config.mk print-ADDITIONAL_LEFS))
checks-cluster-nested:
	python3 flow/checks/nested_boxes.py --violations $(NESTED_VIOLATIONS) $(addprefix --rule ,$(NESTED_RULES)) \
	  --top $(CLUSTER_FINAL).odb --block $(ENGINE_FINAL).odb --lef $(NESTED_LEFS) --workdir $(CHECKS)/cluster/nested

# The same on the B0 top's own markers, against the B0 databases. It reads B0's sign-off output, so make signoff runs
# it after that sign-off and not among the other B0 checks.
NESTED_B0_VIOLATIONS ?= build/signoff/pf_cluster_b0/drc/violations.txt
.PHONY: checks-cluster-b0-nested
checks-cluster-b0-nested:
	python3 flow/checks/nested_boxes.py --violations $(NESTED_B0_VIOLATIONS) $(addprefix --rule ,$(NESTED_RULES)) \
	  --top $(CLUSTER_B0_FINAL).odb --block $(ENGINE_B0_FINAL).odb --lef $(NESTED_LEFS) \
	  --workdir $(CLUSTER_B0_CHECKS)/nested

# ---------------------------------------------------------------------------
# Bad inputs, on each of which its check must fail

# Run a check on a bad input, and stop if it passes
define expect_failure
	@echo "checks: $(1) on a bad input"
	@if $(2) > $(ENGINE_FAULTS)/$(1).log 2>&1; then echo "checks: $(1) passed on a bad input"; exit 1; fi
	@grep -E 'FAIL|^pass|B0 count:' $(ENGINE_FAULTS)/$(1).log | tail -n 12
endef

ENGINE_FAULTS = $(CHECKS)/engine/faults
FAULT_FLOP = u_issue.eligible\[13\]$$_SDFF_PN0_
FAULT_CONTROL = idle$$_SDFF_PN1_
# The slowed data net and clock leaf are picked from this build: the most loaded net on the worst setup path of the
# flat timing check's slow report, and the clock leaf net with the most pins
FAULT_PATH_REPORT = $(CHECKS)/engine/flat_timing/func_slow.rpt
FAULT_CLOCK_NETS = clknet_leaf_\w+

.PHONY: checks-engine-faults
checks-engine-faults: $(CHECKS)/engine/scan_chains.txt $(CHECKS)/cells.v
	mkdir -p $(ENGINE_FAULTS)

	# Break the chain at one flop's scan input, in a copy of the database and of its netlist
	FAULT_ODB=$(ENGINE_FINAL).odb FAULT_OUT=$(ENGINE_FAULTS)/open_si.odb FAULT_KIND=open_si FAULT_INSTANCE='$(FAULT_FLOP)' \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) flow/checks/fault_db.tcl
	python3 flow/checks/make_fault.py tie-pin $(ENGINE_FINAL).v $(ENGINE_FAULTS)/open_si.v --instance '$(subst \,,$(FAULT_FLOP))' \
	  --pin SI --value ""
	$(call expect_failure,scan_chains,CHECK_ODB=$(ENGINE_FAULTS)/open_si.odb CHECK_RECORD=$(ENGINE_FAULTS)/open_si_chains.txt \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) flow/checks/scan_chains.tcl)
	$(call expect_failure,scan_shift,python3 flow/checks/scan_shift.py --top pf_engine --netlist $(ENGINE_FAULTS)/open_si.v \
	  --models $(CHECK_MODELS) --record $(CHECKS)/engine/scan_chains.txt --clock clk --set test_mode=1 --set scan_en=1 \
	  --set rst_n=1 --workdir $(ENGINE_FAULTS)/scan_shift)

	# Force an unknown onto the D pin of the idle register
	python3 flow/checks/make_fault.py tie-pin $(ENGINE_FINAL).v $(ENGINE_FAULTS)/idle_x.v --instance '$(FAULT_CONTROL)' \
	  --pin D --value "1'bx"
	$(call expect_failure,control_x,python3 flow/checks/control_x.py --top pf_engine --netlist $(ENGINE_FAULTS)/idle_x.v \
	  --models $(CHECK_MODELS) --clock clk=0.943 --reset rst_n $(addprefix --output ,$(ENGINE_CONTROLS)) \
	  --workdir $(ENGINE_FAULTS)/control_x)

	# Load one net of the worst setup path twentyfold
	python3 flow/checks/make_fault.py pick-net $(ENGINE_FINAL).v --path-report $(FAULT_PATH_REPORT) > $(ENGINE_FAULTS)/data_net.txt
	python3 flow/checks/make_fault.py scale-net $(ENGINE_SPEF_SLOW) $(ENGINE_FAULTS)/slow_net.spef \
	  --net $$(cat $(ENGINE_FAULTS)/data_net.txt) --capacitance 20
	$(call expect_failure,flat_timing,python3 flow/checks/flat_timing.py --top pf_engine --netlist $(ENGINE_FINAL).v \
	  --spef slow=$(ENGINE_FAULTS)/slow_net.spef --mode func=constraints/pf_engine_func.sdc --corner slow \
	  $(addprefix --macro ,$(SRAM_MACROS)) --workdir $(ENGINE_FAULTS)/flat_timing)

	# Give one leaf net of the clock tree three hundred times its resistance
	python3 flow/checks/make_fault.py pick-net $(ENGINE_FINAL).v --busiest '$(FAULT_CLOCK_NETS)' > $(ENGINE_FAULTS)/clock_net.txt
	python3 flow/checks/make_fault.py scale-net $(ENGINE_SPEF_SLOW) $(ENGINE_FAULTS)/slow_clock.spef \
	  --net $$(cat $(ENGINE_FAULTS)/clock_net.txt) --resistance 300
	$(call expect_failure,clock_skew,python3 flow/checks/flat_timing.py --top pf_engine --netlist $(ENGINE_FINAL).v \
	  --spef slow=$(ENGINE_FAULTS)/slow_clock.spef --mode func=constraints/pf_engine_func.sdc --corner slow \
	  $(addprefix --macro ,$(SRAM_MACROS)) --workdir $(ENGINE_FAULTS)/clock_skew)

	# Swap every cell with an SLVT twin to it
	FAULT_ODB=$(ENGINE_FINAL).odb FAULT_OUT=$(ENGINE_FAULTS)/slvt.odb FAULT_KIND=slvt \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) flow/checks/fault_db.tcl
	$(call expect_failure,targets,CHECK_ODB=$(ENGINE_FAULTS)/slvt.odb CHECK_START_ODB=$(ENGINE_RESULTS)/2_floorplan.odb \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) flow/checks/targets.tcl)
	@echo "checks-engine-faults: every check failed on its bad input"
