# Checks run on every change (make ci)

CI_OUT = build/signoff
ENGINE_PLACED = build/engine/results/asap7/pf_engine/base/3_place.odb
CLUSTER_SYNTH = $(CLUSTER_WORK)/results/asap7/pf_cluster/base/1_2_yosys.v

# Function checks at each level, with coverage since RTL freeze
CI_FUNCTION = lock,design,bench,coverage,mutants

.PHONY: ci ci-others ci-model ci-engine-function ci-cluster-function ci-engine-flow ci-cluster-early

# The top's function checks take about as long as all the others together, so the two lanes run side by side, each
# on NUM_CORES threads. The other checks run one at a time, since the flow's own makefile races on its SDC files
# under a parallel make. Each lane's output is printed whole when it ends.
ci:
	$(MAKE) --no-print-directory -j 2 --keep-going --output-sync=recurse ci-cluster-function ci-others
	@echo "ci: every check passed"

ci-others:
	$(MAKE) --no-print-directory -j1 --keep-going ci-model ci-engine-flow ci-cluster-early ci-engine-function

# Reference model and generated cases
ci-model:
	python3 -m pytest -q tests

# Bench, coverage and mutants at each level
ci-engine-function:
	signoff run signoff/pf_engine.toml --only $(CI_FUNCTION) -j $(NUM_CORES) --out $(CI_OUT)/ci_engine_function

ci-cluster-function:
	signoff run signoff/pf_cluster.toml --only $(CI_FUNCTION) -j $(NUM_CORES) --out $(CI_OUT)/ci_cluster_function

# Engine through global placement, its floorplan and scan targets, and its constraints on the placed database
ci-engine-flow:
	$(MAKE) --no-print-directory engine-place
	FLOORPLAN_ODB=$(ENGINE_PLACED) FLOORPLAN_LEVEL=engine FLOORPLAN_CONFIG=flow/engine/config.mk \
	  openroad -exit -no_init flow/scripts/check_floorplan.tcl
	signoff run signoff/pf_engine.toml --early $(ENGINE_PLACED) -j $(NUM_CORES) --out $(CI_OUT)/ci_engine_early

# Top constraints on its synthesized netlist, with the engine as a black box when its views are not built
ci-cluster-early:
	$(MAKE) --no-print-directory cluster-netlist
	signoff run signoff/pf_cluster.toml --early $(CLUSTER_SYNTH) -j $(NUM_CORES) --out $(CI_OUT)/ci_cluster_early
