# LAYOUT
# Each stage goes on from the database of the stage before and writes its own .odb, .def and
# log under $(BUILD). A stage is redone when its scripts, its input or the command change.
# A layout repeats exactly only at the same thread count. The released layouts were built at
# eight; a variant can pin its own count in its settings.
ifneq ($(origin LAYOUT_THREADS),file)
LAYOUT_THREADS := 8
endif
LAYOUT_ENV = RESULTS_DIR=$(BUILD) DESIGN_NETLIST=$(BUILD)/synth.v DESIGN_SDC=$(FLOW_SDC) \
             LAYOUT_THREADS=$(LAYOUT_THREADS) ECO_PARASITICS=$(ECO_PARASITICS) SRAM_MACRO=$(SRAM_MACRO) \
             FLOORPLAN_CHANNEL_HEIGHT=$(FLOORPLAN_CHANNEL_HEIGHT) FLOORPLAN_CORE_WIDTH=$(FLOORPLAN_CORE_WIDTH) \
             PDN_RAIL_CUTS=$(PDN_RAIL_CUTS) SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) \
             FLOORPLAN_CORE_HEIGHT=$(FLOORPLAN_CORE_HEIGHT) FLOORPLAN_SPARE_AREA=$(FLOORPLAN_SPARE_AREA) \
             FLOORPLAN_EDGE_STANDOFF=$(FLOORPLAN_EDGE_STANDOFF) SCAN_EDGE=$(SCAN_EDGE) SPARE_CELLS=$(SPARE_CELLS) \
             PLACE_DENSITY=$(PLACE_DENSITY) TREE_RULE_ACROSS_MACROS=$(TREE_RULE_ACROSS_MACROS) \
             FLOORPLAN_PAIR_POSITION=$(FLOORPLAN_PAIR_POSITION) SPARE_FIXED=$(SPARE_FIXED)
LAYOUT_SETUP := flow/setup.tcl $(SDC)
# The bank memory is no word of the stamps: another macro is another synthesized netlist, whose
# content every floorplan stamp holds. Settings that no released layout uses join a stamp only
# when set, as NAME=VALUE, so that the released stamps keep their words.
optional_words = $(foreach name,$(1),$(if $($(name)), $(name)=$($(name))))
# An ECO variant's placed layout is its base's (eco/eco1.mk).
PLACED_DEF ?= $(BUILD)/2_place.def
PLACED_NETLIST ?= $(BUILD)/2_place.v
# Sign-off, the checks and the hand-off read the filled layout.
FINAL := $(BUILD)/7_fill
FINAL_DEF := $(FINAL).def

# A constraint that matches nothing is only a warning to the router's timer, so its log is
# searched for them, and the stage fails on any.
define layout_run
@echo "layout: $(1)"
@$(LAYOUT_ENV) $(PNR) flow/$(2).tcl > $(BUILD)/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1).log; exit 1; }
@if grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(BUILD)/$(1).log; then \
  echo "layout: $(1) has constraints that match nothing"; exit 1; fi
endef

.PHONY: floorplan place cts route finish eco fill layout-picture check-floorplan
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/2_place.odb
cts: $(BUILD)/3_cts.odb
route: $(BUILD)/4_route.odb
finish: $(BUILD)/5_final.odb

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(BUILD)/1_floorplan.inputs: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(LAYOUT_SETUP) flow/$(FLOORPLAN_SCRIPT).tcl flow/pin_order.tcl flow/scan.tcl flow/pdn.tcl,$(PNR) $(LAYOUT_THREADS) $(FLOORPLAN_CHANNEL_HEIGHT) $(FLOORPLAN_CORE_WIDTH) $(PDN_RAIL_CUTS) $(FLOORPLAN_SCRIPT) $(FLOORPLAN_CORE_HEIGHT) $(FLOORPLAN_SPARE_AREA) $(FLOORPLAN_EDGE_STANDOFF)$(call optional_words,FLOORPLAN_PAIR_POSITION))

$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.inputs
	$(call layout_run,1_floorplan,$(FLOORPLAN_SCRIPT))

# PLACEMENT AND SCAN STITCHING
$(BUILD)/2_place.inputs: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/1_floorplan.odb $(LAYOUT_SETUP) flow/place.tcl flow/scan.tcl flow/fanout_trees.tcl flow/spare_cells.tcl,$(PNR) $(LAYOUT_THREADS) $(SCAN_EDGE) $(SPARE_CELLS) $(PLACE_DENSITY) $(TREE_RULE_ACROSS_MACROS)$(call optional_words,SPARE_FIXED))

$(BUILD)/2_place.odb: $(BUILD)/2_place.inputs
	$(call layout_run,2_place,place)

$(PLACED_DEF) $(PLACED_NETLIST): $(BUILD)/2_place.odb

# CLOCK TREE
$(BUILD)/3_cts.inputs: $(BUILD)/2_place.odb FORCE
	$(call stamp,$(BUILD)/2_place.odb $(LAYOUT_SETUP) flow/cts.tcl flow/fanout_trees.tcl,$(PNR) $(LAYOUT_THREADS) $(SRAM_CLOCK_LEAD) $(TREE_RULE_ACROSS_MACROS))

$(BUILD)/3_cts.odb: $(BUILD)/3_cts.inputs
	$(call layout_run,3_cts,cts)

# ROUTING
$(BUILD)/4_route.inputs: $(BUILD)/3_cts.odb FORCE
	$(call stamp,$(BUILD)/3_cts.odb $(LAYOUT_SETUP) flow/route.tcl,$(PNR) $(LAYOUT_THREADS))

$(BUILD)/4_route.odb: $(BUILD)/4_route.inputs
	$(call layout_run,4_route,route)

# FINAL VIEWS AND GDS
$(BUILD)/5_final.inputs: $(BUILD)/4_route.odb FORCE
	$(call stamp,$(BUILD)/4_route.odb $(LAYOUT_SETUP) flow/finish.tcl flow/fanout_trees.tcl scripts/merge_gds.py,$(PNR) $(LAYOUT_THREADS))

$(BUILD)/5_final.odb: $(BUILD)/5_final.inputs
	$(call layout_run,5_final,finish)


# ECO
# Repairs on the routed layout what still fails there (setup, hold, slew, load, fanout,
# antennas), routes the touched nets again and writes 6_eco.odb, .def, .v, .spef and .gds; with
# nothing to repair they are the final views again. It times with the final stage's extraction,
# or with the sign-off run's when ECO_PARASITICS names its parasitics folder, which must then be
# that of this very 5_final layout. Sign-off reads 5_final until its configuration's [files]
# name 6_eco.def and 6_eco.gds, and the netlist for equivalence and hand-off is then 6_eco.v.
# An ECO variant's 6_eco is its functional ECO instead (eco/eco1.mk).
ECO_PARASITICS ?=
eco: $(BUILD)/6_eco.odb

ifeq ($(ECO_BASE),)
$(BUILD)/6_eco.inputs: $(BUILD)/5_final.odb FORCE
	$(call stamp,$(BUILD)/5_final.odb $(LAYOUT_SETUP) flow/eco.tcl scripts/merge_gds.py scripts/scale_spef.py,$(PNR) $(LAYOUT_THREADS) $(ECO_PARASITICS))

$(BUILD)/6_eco.odb: $(BUILD)/6_eco.inputs
	$(call layout_run,6_eco,eco)
	@grep '^eco:' $(BUILD)/6_eco.log

$(BUILD)/6_eco.def $(BUILD)/6_eco.v $(BUILD)/6_eco.gds $(BUILD)/6_eco.spef: $(BUILD)/6_eco.odb
endif

# METAL FILL
# Fills Metal1 to Metal5 and TopMetal1 of the ECO's layout for the density rules, writes
# 7_fill.odb, .def, .v, .gds and the router's extraction with fill, and reports timing on the
# router's extraction with and without fill.
fill: $(BUILD)/7_fill.odb

$(BUILD)/7_fill.inputs: $(BUILD)/6_eco.odb FORCE
	$(call stamp,$(BUILD)/6_eco.odb $(BUILD)/6_eco.spef $(LAYOUT_SETUP) flow/fill.tcl scripts/merge_gds.py,$(PNR) $(LAYOUT_THREADS))

$(BUILD)/7_fill.odb: $(BUILD)/7_fill.inputs
	$(call layout_run,7_fill,fill)
	@grep '^fill:' $(BUILD)/7_fill.log

$(FINAL).def $(FINAL).v $(FINAL).gds $(FINAL).spef: $(BUILD)/7_fill.odb

# PICTURES AND FLOORPLAN CHECK
# The picture and the check read the DEF in the open-source OpenROAD, which cannot read the
# router's database.
OPENROAD := openroad -no_init -no_splash -exit
PICTURE_DEF ?= $(PLACED_DEF)
PICTURE_VIEW ?= cells
layout-picture: $(PICTURE_DEF)
	@mkdir -p -m 700 $(BUILD)/runtime
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/runtime \
	PICTURE_DEF=$(abspath $(PICTURE_DEF)) PICTURE_VIEW=$(PICTURE_VIEW) \
	PICTURE_PNG=$(abspath $(BUILD))/$(basename $(notdir $(PICTURE_DEF)))_$(PICTURE_VIEW).png \
	$(OPENROAD) scripts/layout_picture.tcl

# The README's picture, the routed layout at 800 pixels, is written into doc/ and committed,
# doc/layout.png for the released block and doc/layout_VARIANT.png for another variant.
README_PICTURE := doc/layout$(if $(filter-out plumbago,$(VARIANT)),_$(VARIANT)).png
.PHONY: readme-picture
readme-picture: $(FINAL_DEF)
	@mkdir -p -m 700 $(BUILD)/runtime
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/runtime \
	PICTURE_DEF=$(abspath $(FINAL_DEF)) PICTURE_VIEW=summary PICTURE_WIDTH=800 \
	PICTURE_PNG=$(abspath $(README_PICTURE)) $(OPENROAD) scripts/layout_picture.tcl

CHECK_FLOORPLAN_DEF ?= $(PLACED_DEF)
check-floorplan: $(CHECK_FLOORPLAN_DEF)
	CHECK_DEF=$(CHECK_FLOORPLAN_DEF) CHECK_MACROS=$(FLOORPLAN_MACROS) CHECK_PIN_SIDES="$(PIN_SIDES)" \
	  CHECK_EDGE_STANDOFF=$(FLOORPLAN_EDGE_STANDOFF) CHECK_UTILIZATION_TOLERANCE=$(FLOORPLAN_UTILIZATION_TOLERANCE) \
	  CHECK_CHANNEL_HEIGHT=$(FLOORPLAN_CHANNEL_HEIGHT) CHECK_SRAM_MACRO=$(SRAM_MACRO) CHECK_BANKS=$(DESIGN_BANKS) \
	  CHECK_PAIR_POSITION=$(FLOORPLAN_PAIR_POSITION) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# REPORTS ON THE ROUTED LAYOUT
# Per-bank slack and the layout metrics, timed in the open-source OpenROAD from the routed DEF
# with the extraction that the stage wrote beside it, or with the sign-off run's when
# REPORT_PARASITICS names its parasitics folder, which must then be that of REPORT_DEF. The
# metrics also read the placed DEF for the utilization before the clock tree.
# make bank-slack REPORT_DEF=$(BUILD)/6_eco.def reads the ECO's layout.
REPORT_DEF ?= $(FINAL_DEF)
REPORT_PARASITICS ?=
REPORT_SPEF = $(if $(REPORT_PARASITICS),$(REPORT_PARASITICS)/slow_1p08V_125C.spef,$(basename $(REPORT_DEF)).spef)
REPORTS := $(BUILD)/reports
.PHONY: bank-slack layout-metrics
# The bank report is setup at the slow corner and hold at the fast one, each timed alone.
REPORT_SPEF_FAST = $(if $(REPORT_PARASITICS),$(REPORT_PARASITICS)/fast_1p32V_m40C.spef,$(basename $(REPORT_DEF)).spef)
bank-slack: $(REPORT_DEF)
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/bank_slack.txt $(REPORTS)/bank_slack_slow.txt $(REPORTS)/bank_slack_fast.txt
	@status=0; for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo $(REPORT_SPEF) || echo $(REPORT_SPEF_FAST)); \
	  BANK_CORNER=$$corner BANK_DEF=$(REPORT_DEF) BANK_SPEF=$$spef BANK_REPORT=$(REPORTS)/bank_slack_$$corner.txt \
	    $(OPENROAD) scripts/bank_slack.tcl > $(REPORTS)/bank_slack_$$corner.log 2>&1 || status=1; \
	  cat $(REPORTS)/bank_slack_$$corner.txt 2>/dev/null || { grep '^bank_slack:' $(REPORTS)/bank_slack_$$corner.log; status=1; }; \
	  echo; \
	done; \
	cat $(REPORTS)/bank_slack_slow.txt $(REPORTS)/bank_slack_fast.txt > $(REPORTS)/bank_slack.txt 2>/dev/null || status=1; \
	exit $$status

layout-metrics: $(PLACED_DEF) $(REPORT_DEF)
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/layout_metrics.txt
	@METRICS_PLACED_DEF=$(PLACED_DEF) METRICS_DEF=$(REPORT_DEF) METRICS_SPEF=$(basename $(REPORT_DEF)).spef \
	  METRICS_PARASITICS=$(REPORT_PARASITICS) METRICS_REPORT=$(REPORTS)/layout_metrics.txt \
	  $(OPENROAD) scripts/layout_metrics.tcl > $(REPORTS)/layout_metrics.log 2>&1; status=$$?; \
	  cat $(REPORTS)/layout_metrics.txt 2>/dev/null || grep '^layout_metrics:' $(REPORTS)/layout_metrics.log; \
	  exit $$status

# UNIT TABLE
# Each unit's worst setup slack at the slow corner and hold slack at the fast one, after the clock
# tree with the clocks propagated and the placement's parasitic estimate, with per-bank figures.
.PHONY: unit-table
unit-table: $(BUILD)/3_cts.odb
	@mkdir -p $(REPORTS)
	@status=0; for corner in slow fast; do \
	  UNIT_DEF=$(BUILD)/3_cts.def UNIT_SPEF= UNIT_CORNER=$$corner UNIT_REPORT=$(REPORTS)/unit_table_$$corner.txt \
	    $(OPENROAD) scripts/unit_table.tcl > $(REPORTS)/unit_table_$$corner.log 2>&1 || status=1; \
	  cat $(REPORTS)/unit_table_$$corner.txt 2>/dev/null || { tail -n 5 $(REPORTS)/unit_table_$$corner.log; status=1; }; \
	  echo; \
	done; exit $$status

# UNITS AT PLACEMENT
# Where each unit's cells stand and its worst setup slack, on the placed layout.
.PHONY: unit-report
unit-report: $(PLACED_DEF)
	@mkdir -p $(REPORTS)
	@python3 scripts/unit_placement.py $(PLACED_DEF) > $(REPORTS)/unit_placement.txt && cat $(REPORTS)/unit_placement.txt
	@$(LAYOUT_ENV) UNIT_REPORT=$(REPORTS)/unit_slack.txt $(PNR) scripts/unit_slack.tcl > $(REPORTS)/unit_slack.log 2>&1 \
	  || { tail -n 5 $(REPORTS)/unit_slack.log; exit 1; }
	@cat $(REPORTS)/unit_slack.txt
