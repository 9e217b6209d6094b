# Hand-off views of the final database: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC

VIEW_RESULTS = build/flow/results/asap7/snowstorm_che/eco
VIEWS = build/views

.PHONY: views

# Each Liberty view is written in a session of its own (see flow/views.tcl)
views: eco
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEWS)/view.sdc
	grep -q at_mean_arrival $(VIEWS)/view.sdc
	for corner in slow fast; do \
	  $(ORFS) FLOW_VARIANT=eco view-corner VIEW_CORNER=$$corner VIEW_DIR=$(CURDIR)/$(VIEWS) \
	    VIEW_DATABASE=$(CURDIR)/$(VIEW_RESULTS)/6_final.odb VIEW_SPEF=$(CURDIR)/$(VIEW_RESULTS)/6_final.spef \
	    VIEW_SDC=$(CURDIR)/$(VIEWS)/view.sdc \
	    VIEW_LEF=$$( [ $$corner = slow ] && echo $(CURDIR)/$(VIEWS)/snowstorm_che.lef ) \
	    > $(VIEWS)/view_$$corner.log 2>&1 || { tail -n 20 $(VIEWS)/view_$$corner.log; exit 1; }; \
	done
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/snowstorm_che.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/snowstorm_che.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/snowstorm_che.spef
	cp constraints/func.sdc $(VIEWS)/snowstorm_che.func.sdc
	cp constraints/shift.sdc $(VIEWS)/snowstorm_che.shift.sdc
	mv $(VIEWS)/snowstorm_che_slow.lib $(VIEWS)/snowstorm_che_ss.lib
	mv $(VIEWS)/snowstorm_che_fast.lib $(VIEWS)/snowstorm_che_ff.lib
	@ls -l $(VIEWS)

# Routed layout picture for the README, from the final database
.PHONY: routed-picture

routed-picture: eco
	@mkdir -p $(VIEWS)
	QT_QPA_PLATFORM=offscreen PICTURE_DESIGN=$(VIEW_RESULTS)/6_final.odb PICTURE_FILE=$(VIEWS)/layout_routed.png \
	  openroad -no_splash -exit flow/picture_routed.tcl
	magick $(VIEWS)/layout_routed.png -resize 1200x -strip doc/img/layout_routed.png
