# Snowstorm-CHE build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME := $(CURDIR)/build/flow

# The platform sets its own list and would drop an addition made in flow/config.mk. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth floorplan place check-place check-floorplan test-check-floorplan early picture

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Global placement, then the gate that CI holds it to
place:
	$(ORFS) 3_3_place_gp
	$(ORFS) check-place

check-place:
	$(ORFS) check-place

check-floorplan:
	$(ORFS) check-floorplan

# The check must fail on a floorplan that breaks its rules
test-check-floorplan:
	$(ORFS) test-check-floorplan

# Sign-off's early checks on the global placement
early:
	signoff run signoff/snowstorm_che.toml --early build/flow/results/asap7/snowstorm_che/base/3_3_place_gp.odb

# Placement picture for the documents, from the global placement
picture:
	$(ORFS) placement-picture

# Continuous integration: model, bench, coverage and mutants, then the flow through global placement
.PHONY: ci model-test bench

model-test:
	python3 -m pytest -q model

bench:
	signoff run signoff/snowstorm_che.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES)

ci: model-test bench place check-floorplan test-check-floorplan early
