# Checks run on every change (make ci)

CI_OUT = build/signoff
ENGINE_PLACED = build/engine/results/asap7/pf_engine/base/3_place.odb
CLUSTER_SYNTH = $(CLUSTER_WORK)/results/asap7/pf_cluster/base/1_2_yosys.v

.PHONY: ci ci-model ci-engine-function ci-cluster-function ci-engine-flow ci-cluster-early
ci: ci-model ci-engine-function ci-cluster-function ci-engine-flow ci-cluster-early
	@echo "ci: every check passed"

# Reference model and generated cases
ci-model:
	python3 -m pytest -q tests

# Bench and mutants at each level
ci-engine-function:
	signoff run signoff/pf_engine.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_engine_function

ci-cluster-function:
	signoff run signoff/pf_cluster.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_cluster_function

# Engine through global placement, its floorplan and scan targets, and its constraints on the placed database
ci-engine-flow:
	$(MAKE) --no-print-directory engine-place
	FLOORPLAN_ODB=$(ENGINE_PLACED) FLOORPLAN_LEVEL=engine FLOORPLAN_CONFIG=flow/engine/config.mk \
	  openroad -exit -no_init flow/scripts/check_floorplan.tcl
	signoff run signoff/pf_engine.toml --early $(ENGINE_PLACED) --out $(CI_OUT)/ci_engine_early

# Top constraints on its synthesized netlist, with the engine as a black box when its views are not built
ci-cluster-early:
	$(MAKE) --no-print-directory cluster-netlist
	signoff run signoff/pf_cluster.toml --early $(CLUSTER_SYNTH) --out $(CI_OUT)/ci_cluster_early
