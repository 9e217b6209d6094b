# Own checks of the targets that sign-off does not measure

OWN_BUILD = $(CURDIR)/build/own
OWN_RESULTS = $(CURDIR)/build/flow/results/asap7/snowstorm_che/base
OWN_FINAL = $(CURDIR)/build/flow/results/asap7/snowstorm_che/eco/6_final.odb

# Newest stage database of the flow, and its scan-stitched netlist, written here if the flow has not written it
OWN_STAGES = 6_final 5_route 4_cts 3_place 3_3_place_gp
OWN_FOUND = $(wildcard $(OWN_STAGES:%=$(OWN_RESULTS)/%.odb))
# The database that sign-off reads comes first, once the ECO stage has written it
ifndef OWN_DATABASE
OWN_DATABASE := $(or $(wildcard $(OWN_FINAL)),$(if $(OWN_FOUND),$(shell ls -t $(OWN_FOUND) | head -n 1),$(OWN_RESULTS)/3_3_place_gp.odb))
endif
OWN_STAGE = $(basename $(notdir $(OWN_DATABASE)))
OWN_NETLIST ?= $(or $(wildcard $(dir $(OWN_DATABASE))$(OWN_STAGE).v),$(OWN_BUILD)/$(OWN_STAGE).v)
OWN_CHAINS ?= $(OWN_RESULTS)/scan_chains.txt

.PHONY: scan-shift x-check check-vt check-floorplan-final own-checks test-own-checks

$(OWN_BUILD)/%.v: $(OWN_RESULTS)/%.odb
	@mkdir -p $(OWN_BUILD)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(OWN_BUILD)/write_netlist.tcl
	openroad -no_splash -exit $(OWN_BUILD)/write_netlist.tcl > $(OWN_BUILD)/write_netlist.log 2>&1

# Every chain shifted at the 10 ns shift clock
scan-shift: $(OWN_NETLIST)
	python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) --build $(OWN_BUILD)/scan_shift

# Four-state run on the RTL and on the netlist, both judged
x-check: $(OWN_NETLIST)
	@status=0; \
	python3 scripts/x_check.py --build $(OWN_BUILD)/x_check_rtl || status=1; \
	python3 scripts/x_check.py --netlist $(OWN_NETLIST) --build $(OWN_BUILD)/x_check || status=1; \
	exit $$status

check-vt:
	VT_DESIGN=$(OWN_DATABASE) openroad -no_splash -exit scripts/check_vt.tcl

# The floorplan check on the routed database, with the starting utilization from the floorplan
check-floorplan-final:
	CHECK_DESIGN=$(or $(wildcard $(OWN_FINAL)),$(OWN_RESULTS)/6_final.odb) CHECK_FLOORPLAN=$(OWN_RESULTS)/2_floorplan.odb \
	  MAX_ROUTING_LAYER=$$($(ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p') \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

own-checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j 3 -O \
	  scan-shift x-check check-vt check-floorplan-final

# Each check must fail on an input with a known fault, and for that fault
OWN_TEST = $(OWN_BUILD)/test
OWN_TESTS = test-swapped-chains test-cut-chain test-forced-unknown test-slvt-limit

.PHONY: $(OWN_TESTS)

# $(call own_expect,name,text of the failure,command)
own_expect = mkdir -p $(OWN_TEST); $(3) > $(OWN_TEST)/$(1).log 2>&1; result=$$?; tail -n 1 $(OWN_TEST)/$(1).log; \
  if [ $$result -eq 0 ]; then echo "test-own-checks: $(1) passed a faulty input"; exit 1; fi; \
  grep -qF '$(2)' $(OWN_TEST)/$(1).log || { echo "test-own-checks: $(1) failed, but not on its fault"; exit 1; }

test-own-checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j 3 -O $(OWN_TESTS)
	@echo "test-own-checks: every check failed on its faulty input, as it must"

# Flops 100 and 900 of chain 2 swapped in the chain order
test-swapped-chains: $(OWN_NETLIST)
	@mkdir -p $(OWN_TEST)
	@awk '!/^#/ && $$1 == 2 { position++ } !/^#/ && $$1 == 2 && position == 101 { first = NR } \
	  !/^#/ && $$1 == 2 && position == 901 { second = NR } { line[NR] = $$0 } \
	  END { swap = line[first]; line[first] = line[second]; line[second] = swap; \
	    for (number = 1; number <= NR; number++) print line[number] }' $(OWN_CHAINS) > $(OWN_TEST)/swapped_chains.txt
	@! cmp -s $(OWN_CHAINS) $(OWN_TEST)/swapped_chains.txt
	@$(call own_expect,swapped_chains,chain 2: position 100 holds,python3 scripts/scan_shift.py \
	  --netlist $(OWN_NETLIST) --chains $(OWN_TEST)/swapped_chains.txt --build $(OWN_TEST)/swapped_chains)

# Chain 3 cut at its first flop, whose scan input is left open
test-cut-chain: $(OWN_NETLIST)
	@mkdir -p $(OWN_TEST)
	@python3 scripts/cut_chain.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) --chain 3 --out $(OWN_TEST)/cut_chain.v
	@! cmp -s $(OWN_NETLIST) $(OWN_TEST)/cut_chain.v
	@$(call own_expect,cut_chain,chain 3: position 0 holds x,python3 scripts/scan_shift.py \
	  --netlist $(OWN_TEST)/cut_chain.v --chains $(OWN_CHAINS) --build $(OWN_TEST)/cut_chain)

# m_axis_tlast forced unknown for ten cycles of the RTL run, and no other output unknown
OWN_FORCED = (m_axis_tlast in

test-forced-unknown:
	@$(call own_expect,forced_unknown,$(OWN_FORCED),python3 scripts/x_check.py \
	  --also tests/cases/x_check_force.sv --build $(OWN_TEST)/forced_unknown)

# SLVT limit of 10%
test-slvt-limit:
	@$(call own_expect,slvt_limit,the limit is 10%,env VT_DESIGN=$(OWN_DATABASE) VT_LIMIT=10 \
	  openroad -no_splash -exit scripts/check_vt.tcl)

# Sign-off's power of this build by kind of cell, unit and clock level, and the clock gates' enable duty, from
# sign-off's power check and activity (run make signoff first); see scripts/power_table.py
SIGNOFF_OUT = build/signoff/snowstorm_che
POWER_TABLE = python3 scripts/power_table.py --report $(SIGNOFF_OUT)/report.json \
  --instances $(SIGNOFF_OUT)/power/instances.tsv --activity $(SIGNOFF_OUT)/activity/activity.tcl

.PHONY: power-table test-power-table

power-table:
	@mkdir -p $(OWN_BUILD)
	CLASSIFY_DATABASE=$(OWN_FINAL) CLASSIFY_OUTPUT=$(OWN_BUILD)/classes.tsv \
	  openroad -no_splash -exit scripts/classify_cells.tcl > $(OWN_BUILD)/classify.log 2>&1 || \
	  { tail -n 5 $(OWN_BUILD)/classify.log; exit 1; }
	$(POWER_TABLE) --classes $(OWN_BUILD)/classes.tsv --label "$(or $(RUN),this build)" \
	  --json $(OWN_BUILD)/power_table.json | tee $(OWN_BUILD)/power_table.txt

# The table must fail on a classification that lacks a bank
test-power-table:
	@grep -v 'fakeram_256x64' $(OWN_BUILD)/classes.tsv > $(OWN_BUILD)/classes_no_bank.tsv
	@$(POWER_TABLE) --classes $(OWN_BUILD)/classes_no_bank.tsv --label test > $(OWN_BUILD)/power_table_test.log 2>&1; \
	  result=$$?; cat $(OWN_BUILD)/power_table_test.log; \
	  if [ $$result -eq 0 ]; then echo "test-power-table: the table passed a classification without the banks"; exit 1; fi; \
	  grep -q "8 instances of sign-off's power have no class" $(OWN_BUILD)/power_table_test.log || \
	  { echo "test-power-table: the table failed, but not on the missing banks"; exit 1; }; \
	  echo "test-power-table: the table failed on the missing banks, as it must"
