# Hand-off views of the final database: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC

VIEW_RESULTS = build/flow/results/asap7/snowstorm_che/eco
VIEWS = build/views

# LEF, Liberty and hand-off SDC of the release are committed here, and sign-off compares them with each new
# build. Only make commit-views copies the built ones over them.
COMMITTED_VIEWS = views

.PHONY: views views-build commit-views check-views test-check-views

# The views and their checks. The check of the hand-off SDC compares with sign-off's timing reports of the same
# build, so make signoff builds the views, runs sign-off and checks the views after it.
views: views-build
	@$(MAKE) --no-print-directory -k check-views test-check-views

# Each Liberty view is written in a session of its own (see flow/views.tcl), and so is each mode and corner of
# the hand-off SDC (see flow/handoff_sdc.tcl)
views-build: eco
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	@mkdir -p $(VIEWS)/model
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEWS)/model/view.sdc
	grep -q at_mean_arrival $(VIEWS)/model/view.sdc
	for corner in slow fast; do \
	  $(ORFS) FLOW_VARIANT=eco view-corner VIEW_CORNER=$$corner VIEW_DIR=$(CURDIR)/$(VIEWS) \
	    VIEW_DATABASE=$(CURDIR)/$(VIEW_RESULTS)/6_final.odb VIEW_SPEF=$(CURDIR)/$(VIEW_RESULTS)/6_final.spef \
	    VIEW_SDC=$(CURDIR)/$(VIEWS)/model/view.sdc \
	    VIEW_LEF=$$( [ $$corner = slow ] && echo $(CURDIR)/$(VIEWS)/snowstorm_che.lef ) \
	    > $(VIEWS)/view_$$corner.log 2>&1 || { tail -n 20 $(VIEWS)/view_$$corner.log; exit 1; }; \
	  for mode in func shift; do \
	    label=$${mode}_$$( [ $$corner = slow ] && echo ss || echo ff ); \
	    $(ORFS) FLOW_VARIANT=eco handoff-sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      HANDOFF_DATABASE=$(CURDIR)/$(VIEW_RESULTS)/6_final.odb HANDOFF_SPEF=$(CURDIR)/$(VIEW_RESULTS)/6_final.spef \
	      HANDOFF_CONSTRAINTS=$(CURDIR)/constraints/$$mode.sdc HANDOFF_SDC=$(CURDIR)/$(VIEWS)/snowstorm_che_$$label.sdc \
	      > $(VIEWS)/handoff_$$label.log 2>&1 || { tail -n 20 $(VIEWS)/handoff_$$label.log; exit 1; }; \
	  done; \
	done
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/snowstorm_che.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/snowstorm_che.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/snowstorm_che.spef
	mv $(VIEWS)/snowstorm_che_slow.lib $(VIEWS)/snowstorm_che_ss.lib
	mv $(VIEWS)/snowstorm_che_fast.lib $(VIEWS)/snowstorm_che_ff.lib
	@ls -l $(VIEWS)

commit-views:
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEWS)/snowstorm_che.lef $(VIEWS)/snowstorm_che_ss.lib $(VIEWS)/snowstorm_che_ff.lib \
	  $(VIEWS)/snowstorm_che_func_ss.sdc $(VIEWS)/snowstorm_che_func_ff.sdc \
	  $(VIEWS)/snowstorm_che_shift_ss.sdc $(VIEWS)/snowstorm_che_shift_ff.sdc $(COMMITTED_VIEWS)/

# LEF and Liberty as the SoC reads them, in a fresh session per corner with the kit's views
# Frozen outline, in um
VIEW_DIE = 395.28 98.82

orfs_value = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
VIEW_CHECK = python3 scripts/check_views.py --limits signoff/snowstorm_che.limits.toml \
  --config signoff/snowstorm_che.toml --die "$(VIEW_DIE)" --tech-lef $(call orfs_value,TECH_LEF) \
  --cell-lefs "$(call orfs_value,SC_LEF)" --slow-cells "$(call orfs_value,WC_NLDM_LIB_FILES)" \
  --fast-cells "$(call orfs_value,BC_NLDM_LIB_FILES)" \
  --pin-layers "$(call orfs_value,IO_PLACER_H) $(call orfs_value,IO_PLACER_V)" --threads $(NUM_CORES)

# The hand-off SDC of each mode and corner, read in a plain STA session per mode and corner without the sign-off
# installation, against sign-off's timing reports of this build (see scripts/check_handoff_sdc.py)
SIGNOFF_TIMING = build/signoff/snowstorm_che/timing
SDC_CHECK = python3 scripts/check_handoff_sdc.py --limits signoff/snowstorm_che.limits.toml \
  --netlist $(VIEWS)/snowstorm_che.v --spef $(VIEWS)/snowstorm_che.spef \
  --slow-cells "$(call orfs_value,SLOW_LIB_FILES)" --fast-cells "$(call orfs_value,FAST_LIB_FILES)" \
  --signoff-timing $(SIGNOFF_TIMING) --threads $(NUM_CORES)

check-views:
	@status=0; \
	$(VIEW_CHECK) --lef $(VIEWS)/snowstorm_che.lef --slow-liberty $(VIEWS)/snowstorm_che_ss.lib \
	  --fast-liberty $(VIEWS)/snowstorm_che_ff.lib --work $(VIEWS)/check || status=1; \
	$(SDC_CHECK) --sdc-dir $(VIEWS) --work $(VIEWS)/check_sdc > $(VIEWS)/check_sdc.log 2>&1 || status=1; \
	cat $(VIEWS)/check_sdc.log; \
	exit $$status

# The check must fail on a LEF with m_axis_tvalid moved to the south edge, and on the slow Liberty given as
# the fast one
VIEW_TEST = $(VIEWS)/test

# $(call view_expect,name,text of the failure,arguments)
view_expect = $(VIEW_CHECK) $(3) --work $(VIEW_TEST)/$(1) > $(VIEW_TEST)/$(1).log 2>&1; result=$$?; \
  grep -E '^(FAIL|View check)' $(VIEW_TEST)/$(1).log; \
  if [ $$result -eq 0 ]; then echo "test-check-views: $(1) passed a faulty view"; exit 1; fi; \
  grep -qF "$(2)" $(VIEW_TEST)/$(1).log || { echo "test-check-views: $(1) failed, but not on its fault"; exit 1; }

# $(call sdc_expect,name,text of the failure,mode_corner,faulty file)
sdc_expect = $(SDC_CHECK) --only $(3) --sdc $(4) --sdc-dir $(VIEWS) --work $(VIEW_TEST)/$(1) > $(VIEW_TEST)/$(1).log 2>&1; \
  result=$$?; grep -E '^(FAIL|Hand-off SDC check)' $(VIEW_TEST)/$(1).log; \
  if [ $$result -eq 0 ]; then echo "test-check-views: $(1) passed a faulty SDC"; exit 1; fi; \
  grep -qF "$(2)" $(VIEW_TEST)/$(1).log || { echo "test-check-views: $(1) failed, but not on its fault"; exit 1; }

test-check-views:
	@mkdir -p $(VIEW_TEST)
	@awk '/^ *PIN m_axis_tvalid$$/ { pin = 1 } pin && $$1 == "RECT" { $$5 = $$5 - $$3; $$3 = 0; pin = 0 } { print }' \
	  $(VIEWS)/snowstorm_che.lef > $(VIEW_TEST)/moved_pin.lef
	@! cmp -s $(VIEWS)/snowstorm_che.lef $(VIEW_TEST)/moved_pin.lef
	@$(call view_expect,moved_pin,pin m_axis_tvalid is on the south edge,--lef $(VIEW_TEST)/moved_pin.lef \
	  --slow-liberty $(VIEWS)/snowstorm_che_ss.lib --fast-liberty $(VIEWS)/snowstorm_che_ff.lib)
	@$(call view_expect,wrong_corner,fast view's clock-to-output,--lef $(VIEWS)/snowstorm_che.lef \
	  --slow-liberty $(VIEWS)/snowstorm_che_ss.lib --fast-liberty $(VIEWS)/snowstorm_che_ss.lib)
	@grep -qF "fast: the view's nom_voltage is 0.63" $(VIEW_TEST)/wrong_corner.log || \
	  { echo "test-check-views: wrong_corner missed the slow view's voltage"; exit 1; }
	@echo "test-check-views: the check failed on the moved pin and on the wrong corner, as it must"
	@sed '1a source /opt/signoff/sdc.tcl' $(VIEWS)/snowstorm_che_func_ss.sdc > $(VIEW_TEST)/sources.sdc
	@$(call sdc_expect,sources,sources an outside file,func_ss,$(VIEW_TEST)/sources.sdc)
	@grep -qF "couldn't read file \"/opt/signoff/sdc.tcl\"" $(VIEW_TEST)/sources/func_ss.log || \
	  { echo "test-check-views: the STA session read the sign-off installation"; exit 1; }
	@sed -E 's/(create_clock .*-period )[0-9.]+/\11000.0000/' $(VIEWS)/snowstorm_che_func_ff.sdc > $(VIEW_TEST)/period.sdc
	@! cmp -s $(VIEWS)/snowstorm_che_func_ff.sdc $(VIEW_TEST)/period.sdc
	@$(call sdc_expect,period,the clock period is 1000 ps,func_ff,$(VIEW_TEST)/period.sdc)
	@echo "test-check-views: the SDC check failed on a file that sources an outside file and on a wrong period, as it must"

# Routed layout picture for the README, from the final database
.PHONY: routed-picture

routed-picture: eco
	@mkdir -p $(VIEWS)
	QT_QPA_PLATFORM=offscreen PICTURE_DESIGN=$(VIEW_RESULTS)/6_final.odb PICTURE_FILE=$(VIEWS)/layout_routed.png \
	  openroad -no_splash -exit flow/picture_routed.tcl
	magick $(VIEWS)/layout_routed.png -resize 1200x -strip doc/img/layout_routed.png
