# Close permit and bank hold figures at every accepted COMBINE_TAPS

PERMIT_MAKEFILE := $(lastword $(MAKEFILE_LIST))
PERMIT_GOAL := $(.DEFAULT_GOAL)

PERMIT_DIR := tests/permit
PERMIT_BUILD := build/permit
PERMIT_TAPS := 2 3 4 5 6
PERMIT_EXPECTED ?= tests/cases/permit_figures.txt
PERMIT_RUN_SECONDS := 120

PERMIT_SOURCES := tests/models/fakeram_256x64.sv tests/models/ICGx1_ASAP7_75t_R.sv $(wildcard rtl/*.sv) \
  $(PERMIT_DIR)/permit_tb.sv
PERMIT_VERILATOR := verilator --binary -j 4 --timescale 1ns/1ps --assert --x-initial unique --x-assign unique \
  -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module permit_tb

.PHONY: permit-figures test-permit-figures

# One build per COMBINE_TAPS
# Each build waits for the one before it, so that make -j never runs more than one four-job build at a time
# beside the place and route runs.
define permit_build
$(PERMIT_BUILD)/taps$(1)/permit_tb: $(PERMIT_SOURCES) $(PERMIT_MAKEFILE) | $(if $(2),$(PERMIT_BUILD)/taps$(2)/permit_tb)
	@mkdir -p $(PERMIT_BUILD)/taps$(1)
	@echo "permit-figures: building COMBINE_TAPS=$(1)"
	@$(PERMIT_VERILATOR) -GCOMBINE_TAPS=$(1) --Mdir $(PERMIT_BUILD)/taps$(1) -o permit_tb $(PERMIT_SOURCES) \
	  > $(PERMIT_BUILD)/taps$(1)/build.log 2>&1 \
	  || { tail -n 20 $(PERMIT_BUILD)/taps$(1)/build.log; echo "permit-figures: build for COMBINE_TAPS=$(1) failed"; exit 1; }
endef

PERMIT_PREVIOUS :=
$(foreach taps,$(PERMIT_TAPS),$(eval $(call permit_build,$(taps),$(PERMIT_PREVIOUS)))$(eval PERMIT_PREVIOUS := $(taps)))

PERMIT_BINARIES := $(PERMIT_TAPS:%=$(PERMIT_BUILD)/taps%/permit_tb)

# Every run in turn, each with two rows of figures and a pass line
$(PERMIT_BUILD)/measured.txt: $(PERMIT_BINARIES)
	@status=0; \
	rm -f $@ $@.part; \
	for taps in $(PERMIT_TAPS); do \
	  log=$(PERMIT_BUILD)/taps$$taps/run.log; \
	  start=$$(date +%s); \
	  timeout $(PERMIT_RUN_SECONDS) $(PERMIT_BUILD)/taps$$taps/permit_tb > $$log 2>&1; \
	  result=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  rows=$$(grep -c '^FIGURE ' $$log); \
	  if [ $$result -eq 124 ]; then \
	    echo "permit-figures: COMBINE_TAPS=$$taps timed out after $(PERMIT_RUN_SECONDS) s"; status=1; \
	  elif [ $$result -ne 0 ] || ! grep -q '^PERMIT PASS' $$log; then \
	    grep -E 'PERMIT FAIL|%Error|%Fatal' $$log | head -n 20; \
	    echo "permit-figures: COMBINE_TAPS=$$taps failed, exit status $$result, see $$log"; status=1; \
	  elif [ $$rows -ne 2 ]; then \
	    echo "permit-figures: COMBINE_TAPS=$$taps measured $$rows rows of figures, not 2"; status=1; \
	  else \
	    echo "permit-figures: COMBINE_TAPS=$$taps passed in $$seconds s"; \
	  fi; \
	  sed -n 's/^FIGURE //p' $$log >> $@.part; \
	done; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	mv $@.part $@

# Measured table against the expected one, row by row
permit-figures: $(PERMIT_BUILD)/measured.txt
	@echo "Estimates of the drained bundle left when the waiting beat is taken, by bundle size (- where none can wait)"
	@awk 'BEGIN { printf "%-7s %4s", "figure", "taps"; for (n = 1; n <= 8; n++) printf " %5s", "n=" n; printf "\n" } \
	  { printf "%-7s %4s", $$1, $$2; for (i = 3; i <= NF; i++) printf " %5s", $$i; printf "\n" }' $<
	@test -f $(PERMIT_EXPECTED) || { echo "permit-figures: expected table $(PERMIT_EXPECTED) is missing"; exit 1; }
	@grep -v '^#' $(PERMIT_EXPECTED) | sort > $(PERMIT_BUILD)/expected_sorted.txt
	@sort $< > $(PERMIT_BUILD)/measured_sorted.txt
	@if diff $(PERMIT_BUILD)/expected_sorted.txt $(PERMIT_BUILD)/measured_sorted.txt > $(PERMIT_BUILD)/difference.txt; then \
	  echo "permit-figures: PASS, measured table equals $(PERMIT_EXPECTED)"; \
	else \
	  sed -n 's/^< /expected: /p; s/^> /measured: /p' $(PERMIT_BUILD)/difference.txt; \
	  echo "permit-figures: FAIL, measured table differs from $(PERMIT_EXPECTED)"; exit 1; \
	fi

# The comparison must fail on an expected table with one value changed, and pass on the committed one
PERMIT_TEST := $(PERMIT_BUILD)/test

test-permit-figures: $(PERMIT_BUILD)/measured.txt
	@mkdir -p $(PERMIT_TEST)
	@awk '!/^#/ && !changed && $$3 ~ /^[0-9]+$$/ { $$3 = $$3 + 1; changed = 1; row = $$0 } { print } \
	  END { if (!changed) exit 1; print row > "$(PERMIT_TEST)/changed_row.txt" }' $(PERMIT_EXPECTED) \
	  > $(PERMIT_TEST)/expected_changed.txt || { echo "test-permit-figures: no value to change in $(PERMIT_EXPECTED)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(PERMIT_MAKEFILE) permit-figures PERMIT_EXPECTED=$(PERMIT_TEST)/expected_changed.txt \
	  > $(PERMIT_TEST)/changed.log 2>&1; \
	result=$$?; \
	tail -n 4 $(PERMIT_TEST)/changed.log; \
	if [ $$result -eq 0 ]; then echo "test-permit-figures: the check passed a table with one value changed"; exit 1; fi; \
	grep -qxF "expected: $$(cat $(PERMIT_TEST)/changed_row.txt)" $(PERMIT_TEST)/changed.log \
	  || { echo "test-permit-figures: the check failed, but not on the changed row"; exit 1; }
	@$(MAKE) --no-print-directory -f $(PERMIT_MAKEFILE) permit-figures > $(PERMIT_TEST)/committed.log 2>&1; \
	result=$$?; \
	tail -n 1 $(PERMIT_TEST)/committed.log; \
	if [ $$result -ne 0 ]; then echo "test-permit-figures: the check failed on $(PERMIT_EXPECTED)"; exit 1; fi
	@echo "test-permit-figures: PASS, the check fails on a changed value and passes on $(PERMIT_EXPECTED)"

# Included ahead of the first rule of the including makefile, this file leaves its default goal alone
.DEFAULT_GOAL := $(PERMIT_GOAL)
