# METAL FILL AND DENSITY
# The fill of the sign-off layout held to the fill stage's keep-outs, then the kit's density
# rules on its GDS. Both join the sign-off steps. FILL_UNFILLED_GDS names the same layout
# without fill, for a second column in the table.
FILL_OUT := $(BUILD)/reports/fill
FILL_THREADS := 8
FILL_UNFILLED_GDS ?=
SIGNOFF_STEPS += fill-check fill-density

.PHONY: fill-check fill-density
fill-check: $(FINAL).odb
	@mkdir -p $(FILL_OUT)
	@FILL_CHECK_DB=$(FINAL).odb FILL_CHECK_REPORT=$(FILL_OUT)/fill_check.txt \
	  $(PNR) scripts/fill_check.tcl > $(FILL_OUT)/fill_check.log 2>&1; status=$$?; \
	  cat $(FILL_OUT)/fill_check.txt 2>/dev/null || tail -n 5 $(FILL_OUT)/fill_check.log; exit $$status

fill-density: $(FINAL).odb
	@mkdir -p $(FILL_OUT)
	@python3 scripts/fill_density.py --gds $(FINAL).gds --def $(FINAL_DEF) --out $(FILL_OUT) \
	  --threads $(FILL_THREADS) $(if $(FILL_UNFILLED_GDS),--unfilled-gds $(FILL_UNFILLED_GDS)) \
	  > $(FILL_OUT)/fill_density.log 2>&1; status=$$?; cat $(FILL_OUT)/fill_density.log; exit $$status

# TIMING WITH FILL
# Sign-off's extraction does not see the fill, and the router's counts it as grounded metal. The
# per-bank slack, the layout metrics and the trunk coupling are taken on the router's extraction
# of the same layout without fill (the ECO stage's) and with it (the fill stage's). The
# difference is the estimate of what the fill costs.
FILL_TIMING := $(BUILD)/reports/fill_timing
.PHONY: fill-timing
fill-timing: $(FINAL).odb
	@for state in without with; do \
	  layout=$$( [ $$state = with ] && echo $(FINAL) || echo $(BUILD)/6_eco ); \
	  out=$(FILL_TIMING)/$$state; rm -rf $$out; mkdir -p $$out/parasitics; \
	  ln -s $(abspath $$layout.spef) $$out/parasitics/router.spef; \
	  $(MAKE) --no-print-directory bank-slack layout-metrics REPORT_DEF=$$layout.def REPORTS=$$out \
	    > $$out/reports.log 2>&1 || { echo "fill timing: $$state fill, reports failed, see $$out"; exit 1; }; \
	  scripts/trunk_coupling.py $$out --def $$layout.def --lef $(STDCELL_LEF) --lef $(SRAM_LEF) \
	    --clock core_clk --clock apb_pclk --tree core_reset --tree scan_enable \
	    > $$out/trunk_coupling.txt 2>&1; \
	  echo "fill timing: $$state fill"; \
	  grep -E '^(Worst|Result)|skew' $$out/bank_slack.txt $$out/layout_metrics.txt | sed 's/^/  /'; \
	  grep -E '^trunk coupling|^corner' $$out/trunk_coupling.txt | sed 's/^/  /'; \
	done

# The picture in doc/ shows Metal2 and Metal3 with their fill over 80 by 40 um of the logic
# core, from the filled GDS.
.PHONY: fill-picture
fill-picture: $(FINAL).odb
	python3 scripts/fill_picture.py --gds $(FINAL).gds --out doc/fill.png --box 1100 300 1180 340
