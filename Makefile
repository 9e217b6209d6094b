# Snowstorm-CHE build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME := $(CURDIR)/build/flow

# The platform sets its own list and would drop an addition made in flow/config.mk. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth floorplan place check-place check-floorplan test-check-floorplan early picture cts grt route final gds \
  check-congestion test-check-congestion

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

# Clock tree, with the flow's own taps and the repair at both corners
cts:
	$(ORFS) cts

# Global route, then the congestion check that it must pass before detailed routing
grt:
	$(ORFS) grt
	$(ORFS) check-congestion

# Detailed route and fill cells, only on a global route that passes the congestion check
route: grt
	$(ORFS) route

# Metal fill, final report and GDS
final:
	$(ORFS) finish

# ECOs on the routed database: names, then timing (see flow/eco_names.tcl and flow/eco_timing.tcl), then
# the final report and the GDS again
BASE_RESULTS = build/flow/results/asap7/snowstorm_che/base
ECO_RESULTS = build/flow/results/asap7/snowstorm_che/eco

.PHONY: eco

eco: final
	@$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(BASE_RESULTS)/6_1_fill.odb flow/eco_names.tcl flow/eco_timing.tcl flow/checks.mk
	mkdir -p $(ECO_RESULTS) build/flow/logs/asap7/snowstorm_che/eco
	ECO_INPUT=$(BASE_RESULTS)/6_1_fill.odb ECO_OUTPUT=$(ECO_RESULTS)/6_0_names.odb \
	  openroad -no_splash -exit flow/eco_names.tcl > build/flow/logs/asap7/snowstorm_che/eco/6_0_eco_names.log 2>&1
	cp $(BASE_RESULTS)/6_1_fill.sdc $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco eco-timing
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

gds: eco

# Overflow and track use over the combining network, at the global route
check-congestion:
	$(ORFS) check-congestion

# The congestion check must fail on the same global route when its limit is lowered
test-check-congestion:
	$(ORFS) test-check-congestion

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

ci: model-test bench port-assertion test-port-assertion permit-figures test-permit-figures place check-floorplan test-check-floorplan early

# Sign-off: the flow to GDS, the signoff command, then the project's own checks of the targets it does not measure
include flow/signoff.mk
include flow/views.mk
include tests/port_assertion/port_assertion.mk
include tests/permit/permit.mk

.PHONY: signoff

# The views are built first, since sign-off compares them with the committed ones, and checked after it, since
# their check compares the hand-off SDC's timing with sign-off's reports.
signoff: gds
	@status=0; \
	$(MAKE) --no-print-directory views-build || status=1; \
	signoff run signoff/snowstorm_che.toml -j $(NUM_CORES) --record || status=1; \
	$(MAKE) --no-print-directory -k check-views test-check-views check-congestion own-checks test-own-checks \
	  || status=1; \
	exit $$status
