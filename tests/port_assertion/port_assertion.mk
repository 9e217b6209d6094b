# Ingress port assertion: it must fire on a withdrawn s_axis_tvalid in functional operation, stay quiet from a
# scan shift until the reset after it, and fire again after that reset

PORT_ASSERTION_DIR = tests/port_assertion
PORT_ASSERTION_BUILD = build/port_assertion
PORT_ASSERTION_RTL = $(shell jq -r '.files[]' design.json)

.PHONY: port-assertion test-port-assertion

# $(1): build folder, $(2): RTL files
define port_assertion_run
	@rm -rf $(1) && mkdir -p $(1)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique \
	  --Mdir $(1)/obj -j 4 --top-module port_assertion_tb -o tb tests/models/fakeram_256x64.sv tests/models/ICGx1_ASAP7_75t_R.sv $(2) \
	  $(PORT_ASSERTION_DIR)/port_assertion_tb.sv > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
	@for test_case in functional shift shift_reset; do \
	  $(1)/obj/tb +case=$$test_case > $(1)/$$test_case.log 2>&1; echo "exit $$?" >> $(1)/$$test_case.log; \
	done
	python3 $(PORT_ASSERTION_DIR)/check_logs.py $(1)
endef

port-assertion:
	$(call port_assertion_run,$(PORT_ASSERTION_BUILD),$(PORT_ASSERTION_RTL))

# Two mutants of che_ingress must each fail the check: the assertion disabled by the reset alone (it fires in the
# shift), and the shift flag never cleared (it stays quiet after the reset)
PORT_ASSERTION_MUTANTS = reset_only:'s/disable iff (rst | ports_free)/disable iff (rst)/' \
  never_cleared:'s/shift_seen <= 1.b0;/shift_seen <= shift_seen;/'

test-port-assertion:
	@status=0; \
	for mutant in $(PORT_ASSERTION_MUTANTS); do \
	  name=$${mutant%%:*}; edit=$${mutant#*:}; \
	  dir=$(PORT_ASSERTION_BUILD)_mutants/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  sed "$$edit" rtl/che_ingress.sv > $$dir/che_ingress.sv; \
	  if cmp -s rtl/che_ingress.sv $$dir/che_ingress.sv; then echo "mutant $$name: edit did not apply"; status=1; continue; fi; \
	  files=$$(echo "$(PORT_ASSERTION_RTL)" | sed "s|rtl/che_ingress.sv|$$dir/che_ingress.sv|"); \
	  $(MAKE) --no-print-directory -f $(PORT_ASSERTION_DIR)/port_assertion.mk port-assertion-mutant \
	    MUTANT_BUILD=$$dir/run MUTANT_RTL="$$files" > $$dir/check.log 2>&1; \
	  if ! grep -q '^FAIL  ' $$dir/check.log; then \
	    echo "mutant $$name: the check did not judge it as failing"; tail -n 5 $$dir/check.log; status=1; \
	  else \
	    echo "mutant $$name: the check failed as expected"; grep -E '^(PASS|FAIL)  ' $$dir/check.log; \
	  fi; \
	done; \
	exit $$status

.PHONY: port-assertion-mutant
port-assertion-mutant:
	$(call port_assertion_run,$(MUTANT_BUILD),$(MUTANT_RTL))
