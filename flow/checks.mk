# Checks on the placed design, with the flow's settings

.PHONY: check-place check-floorplan test-check-floorplan placement-picture check-congestion test-check-congestion

# Placement gate, once for each mode
check-place:
	@status=0; \
	for mode in func shift; do \
	  CHECK_SDC=$(PROJECT_DIR)/constraints/$$mode.sdc $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/check_place.tcl \
	    2>&1 | tee $(LOG_DIR)/3_9_check_place_$$mode.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# Floorplan and scan targets on the placed design, with the starting utilization from the floorplan
check-floorplan:
	CHECK_DESIGN=$(RESULTS_DIR)/3_3_place_gp.odb CHECK_FLOORPLAN=$(RESULTS_DIR)/2_floorplan.odb \
	  $(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/scripts/check_floorplan.tcl

# A floorplan with a rotated bank, an ingress pin on the north edge, an open seam, a plain flop and a chain
# that ends on a register without reset and reaches scan_out without the gate, checked with signals allowed up
# to M8: the check must fail, once for each of these misses.
FLOORPLAN_MISSES := "is R90" "s_axis_tdata[0] is on the north edge" "no placement blockage covers the seam" \
  "MAX_ROUTING_LAYER is M8" "is a DFFHQNx1_ASAP7_75t_L" "ends on chain_end, a register without reset" \
  "scan_out[0] does not pass an AND gate with scan_en"

test-check-floorplan:
	@mkdir -p $(LOG_DIR); \
	CHECK_DESIGN=$(PROJECT_DIR)/tests/cases/floorplan_misses.def MAX_ROUTING_LAYER=M8 \
	  $(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_misses.log 2>&1; \
	status=$$?; grep -E "^(FAIL|Floorplan check)" $(LOG_DIR)/check_floorplan_misses.log; \
	if [ $$status -eq 0 ]; then echo "test-check-floorplan: the check passed a floorplan with misses"; exit 1; fi; \
	for miss in $(FLOORPLAN_MISSES); do \
	  grep -qF "$$miss" $(LOG_DIR)/check_floorplan_misses.log || { echo "test-check-floorplan: missed: $$miss"; exit 1; }; \
	done; \
	echo "test-check-floorplan: the check failed on every miss, as it must"

# Placement picture
# Cells are drawn only at about 0.25 um a pixel, so the picture is taken large and then reduced.
placement-picture:
	PICTURE_DESIGN=$(RESULTS_DIR)/3_3_place_gp.odb PICTURE_FILE=$(OBJECTS_DIR)/placement.png \
	  $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/picture.tcl
	magick $(OBJECTS_DIR)/placement.png -resize 1000x -colors 8 -strip $(PROJECT_DIR)/doc/placement.png

# Global-route overflow and track use over the combining network
CONGESTION_DESIGN ?= $(RESULTS_DIR)/5_1_grt.odb

check-congestion:
	@mkdir -p $(LOG_DIR); \
	CHECK_DESIGN=$(CONGESTION_DESIGN) $(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/scripts/check_congestion.tcl \
	  2>&1 | tee $(LOG_DIR)/5_9_check_congestion.log; \
	exit $${PIPESTATUS[0]}

# The same global route held to a limit of 10%: the check must fail, and name a layer over it
test-check-congestion:
	@mkdir -p $(LOG_DIR); \
	CHECK_DESIGN=$(CONGESTION_DESIGN) CONGESTION_LIMIT=10 $(OPENROAD_CMD) -no_splash \
	  $(PROJECT_DIR)/scripts/check_congestion.tcl > $(LOG_DIR)/check_congestion_limit.log 2>&1; \
	status=$$?; grep -E "^(FAIL|Congestion check)" $(LOG_DIR)/check_congestion_limit.log; \
	if [ $$status -eq 0 ]; then echo "test-check-congestion: the check passed a layer above its limit"; exit 1; fi; \
	grep -q "in use, above 10.0%" $(LOG_DIR)/check_congestion_limit.log || \
	  { echo "test-check-congestion: the check failed, but not on the limit"; exit 1; }; \
	echo "test-check-congestion: the check failed on the lowered limit, as it must"

# Timing ECO on the routed database, after the names ECO (see eco_timing.tcl). Margins and the slow-corner
# clock slew limit are in ps, the slew margin in percent. The hold margin was 20 ps, for the 13 ps that routing
# took from hold in run signoff_1, before the ECO repaired on the routed wiring's own extraction. That
# extraction read hold at FF within 0.73 ps of sign-off's in run signoff_7, and a scan link between two flops on
# one clock net has some 13 ps of hold slack at FF (the SDFHx1's clock-to-QN against its SI hold and the 8 ps
# uncertainty), so 20 ps padded most links with an HB4xp67. The margin must still cover what the ECO's own
# detailed route takes from hold after the repair, which judges the repaired nets on placement estimates: in
# run signoff_9's first ECO, 10 ps left bank[7].ram/wdata_q[59]/SI at -1.15 ps at FF after the route (11.2 ps
# taken), and release 1.0's 20 ps ended at +5.58 ps (14.4 ps taken). 18 ps covers that, and with the repair kept
# to HB1xp67 a padded link costs 0.058 um2 instead of 0.102.
export ECO_SETUP_MARGIN ?= 25
export ECO_HOLD_MARGIN ?= 18
export ECO_SLEW_MARGIN ?= 10
export ECO_CLOCK_SLEW ?= 60

.PHONY: eco-timing

eco-timing:
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(OBJECTS_DIR)
	ECO_INPUT=$(RESULTS_DIR)/6_0_names.odb ECO_OUTPUT=$(RESULTS_DIR)/6_1_fill.odb ECO_WORK=$(OBJECTS_DIR) \
	  $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/eco_timing.tcl 2>&1 | tee $(LOG_DIR)/6_0_eco_timing.log; \
	exit $${PIPESTATUS[0]}

# One corner of the hand-off timing views (see flow/views.mk)
.PHONY: view-corner

view-corner:
	$(OPENROAD_CMD) -no_splash $(FLOW_DIR)/views.tcl

# One mode at one corner of the hand-off SDC (see flow/views.mk)
.PHONY: handoff-sdc

handoff-sdc:
	$(OPENROAD_CMD) -no_splash $(FLOW_DIR)/handoff_sdc.tcl
