# HAND-OFF
# From the final database and the last full sign-off run, whose parasitics and timing reports
# are the ones the block was signed off with.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff: $(BUILD)/5_final.odb scripts/handoff_views.tcl
	@test -f $(SIGNOFF_OUT)/report.json || { echo "handoff: no sign-off run in $(SIGNOFF_OUT)"; exit 1; }
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/liberty $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/reports
	cp $(BUILD)/5_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(BUILD)/5_final.v $(HANDOFF)/$(DESIGN).v
	cp $(SDC) $(HANDOFF)/sdc/
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF)/spef/$(DESIGN)_$$corner.spef || exit 1; \
	  VIEW_CORNER=$$corner VIEW_DB=$(BUILD)/5_final.odb VIEW_SPEF=$(HANDOFF)/spef/$(DESIGN)_$$corner.spef \
	    VIEW_DIR=$(HANDOFF)/liberty $(PNR) scripts/handoff_views.tcl > $(HANDOFF)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/views_$$corner.log; exit 1; }; \
	  grep '^handoff:' $(HANDOFF)/views_$$corner.log; \
	done
	mv $(HANDOFF)/liberty/$(DESIGN).lef $(HANDOFF)/liberty/$(DESIGN)_pins.tsv $(HANDOFF)/
	cp -r $(SIGNOFF_OUT)/timing $(HANDOFF)/reports/
	cp $(BUILD)/reports/bank_slack.txt $(BUILD)/reports/layout_metrics.txt $(HANDOFF)/reports/
