# HAND-OFF
# From the final database and the last full sign-off run, whose parasitics and timing reports
# are the ones the block was signed off with. HANDOFF_LAYOUT must be the layout that the sign-off
# configuration names under [files]. It is not rebuilt here, and the build stops when its DEF or
# GDS differs from the one the run read.
HANDOFF := build/handoff/$(VARIANT)
HANDOFF_WORK := build/handoff_work/$(VARIANT)
HANDOFF_LAYOUT := $(FINAL)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_JOBS := 4
HANDOFF_OPENROAD := $(OPENROAD) -threads 1
HANDOFF_STA := sta -no_init -no_splash -exit -threads 1

# The flow and sign-off read the cell Liberty from the platform, which is an earlier revision
# than the kit's release in libs.ref. The views and checks read the same copy as sign-off. The
# timing replay runs once more with the release, which the chip will time the block with, and
# fails on a negative slack there.
HANDOFF_STDCELL_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_RELEASE_LIB_DIR := $(KIT)/sg13g2_stdcell/lib

# Slack of the replay against sign-off. The port delays are written to 0.1 ps, and the rest
# is the same timer on the same netlist and parasitics.
HANDOFF_TIMING_TOLERANCE_PS := 5
# Slack at each port, timing model against flat. The model's tables are interpolated between
# characterised slews and loads, and paths that share a port share one arc.
HANDOFF_LIBERTY_TOLERANCE_PS := 10
# Ports that the constraints bound by a maximum delay from no clock, which the model leaves out.
HANDOFF_UNBOUNDED_PORTS := core_rst_n apb_presetn

# Every variant's set carries the cell name plumbago. The set's own file names the variant, its
# lane count, core period, size and commit, and the checksum of every view.
HANDOFF_LANES := $(DESIGN_PEAK_LANES)

handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_rest = $(patsubst $(call handoff_mode,$(1))_%,%,$(1))
handoff_records = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks_$(1)_$(corner).tsv)

.PHONY: handoff handoff-views handoff-check pin-order pin-sides
HANDOFF_CHECKS := handoff-timing handoff-liberty handoff-lef
.PHONY: $(HANDOFF_CHECKS)

handoff: handoff-views
	@$(MAKE) --no-print-directory steps STEPS="$(HANDOFF_CHECKS)"

handoff-check:
	@$(MAKE) --no-print-directory steps STEPS="$(HANDOFF_CHECKS)"

# VIEWS AND REPORTS
handoff-views:
	@test -f $(SIGNOFF_OUT)/report.json || { echo "handoff: no sign-off run in $(SIGNOFF_OUT)"; exit 1; }
	@for view in def gds; do \
	  grep -q $$(sha256sum $(HANDOFF_LAYOUT).$$view | cut -d ' ' -f 1) $(SIGNOFF_OUT)/report.json \
	    || { echo "handoff: $(SIGNOFF_OUT) was not run on $(HANDOFF_LAYOUT).$$view"; exit 1; }; \
	done
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF)/liberty $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/reports $(HANDOFF_WORK)
	cp $(HANDOFF_LAYOUT).gds $(HANDOFF)/$(DESIGN).gds
	cp $(HANDOFF_LAYOUT).v $(HANDOFF)/$(DESIGN).v
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF)/spef/$(DESIGN)_$$corner.spef || exit 1; \
	done
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) \
	  $(foreach mode,$(HANDOFF_MODES),$(call handoff_records,$(mode)))
	@for mode in $(HANDOFF_MODES); do \
	  python3 scripts/handoff_sdc.py --mode $$mode --sdc constraints/$(DESIGN)_$$mode.sdc --core-period $(DESIGN_CORE_PERIOD) \
	    --records $(call handoff_records,$${mode}) --out $(HANDOFF)/sdc/$(DESIGN)_$$mode.sdc || exit 1; \
	done
	cp $(filter-out $(foreach mode,$(HANDOFF_MODES),constraints/$(DESIGN)_$(mode).sdc),$(SDC)) $(HANDOFF)/sdc/
	@for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DB=$(HANDOFF_LAYOUT).odb VIEW_SPEF=$(HANDOFF)/spef/$(DESIGN)_$$corner.spef VIEW_SRAM=$(SRAM_MACRO) \
	    VIEW_SDC=$(HANDOFF)/sdc/$(DESIGN)_func.sdc VIEW_STDCELL_LIB_DIR=$(HANDOFF_STDCELL_LIB_DIR) \
	    VIEW_DIR=$(HANDOFF)/liberty VIEW_STRAPS=$(HANDOFF_WORK)/supply_straps.tsv \
	    $(PNR) scripts/handoff_views.tcl > $(HANDOFF_WORK)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
	  grep '^handoff:' $(HANDOFF_WORK)/views_$$corner.log; \
	done
	mv $(HANDOFF)/liberty/$(DESIGN).lef $(HANDOFF)/liberty/$(DESIGN)_pins.tsv $(HANDOFF)/
	python3 scripts/handoff_pin_order.py --pins $(HANDOFF)/$(DESIGN)_pins.tsv \
	  --front-end-side $(word 1,$(PIN_SIDES)) --control-side $(word 2,$(PIN_SIDES)) --out $(HANDOFF)/pin_order.rst
	python3 scripts/handoff_clock_report.py --records $(call handoff_records,func) \
	  --report-json $(SIGNOFF_OUT)/report.json --out $(HANDOFF)/reports/clocks.txt > /dev/null
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  mkdir -p $(HANDOFF)/reports/timing/$$mode/$$corner; \
	  cp $(SIGNOFF_OUT)/timing/$$mode/$$corner/setup.rpt $(SIGNOFF_OUT)/timing/$$mode/$$corner/hold.rpt \
	    $(HANDOFF)/reports/timing/$$mode/$$corner/ || exit 1; \
	done; done
	cp $(BUILD)/reports/bank_slack.txt $(BUILD)/reports/layout_metrics.txt $(HANDOFF)/reports/
	@{ echo "variant $(VARIANT)"; \
	   echo "cell $(DESIGN)"; \
	   echo "peak_lanes $(HANDOFF_LANES)"; \
	   echo "core_period_ns $(DESIGN_CORE_PERIOD)"; \
	   echo "size_um $$(awk '/^ *SIZE /{print $$2, $$4; exit}' $(HANDOFF)/$(DESIGN).lef)"; \
	   echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null || echo ' with changes')"; \
	   cd $(HANDOFF) && find . -type f ! -name $(DESIGN)_set.txt | sort | xargs sha256sum; } > $(HANDOFF)/$(DESIGN)_set.txt
	@head -n 6 $(HANDOFF)/$(DESIGN)_set.txt

# Clock arrivals and port delays of one mode and corner, on the final layout.
$(HANDOFF_WORK)/clocks_%.tsv:
	@CLOCKS_MODE=$(call handoff_mode,$*) CLOCKS_CORNER=$(call handoff_rest,$*) CLOCKS_DEF=$(HANDOFF_LAYOUT).def \
	  CLOCKS_SPEF=$(SIGNOFF_OUT)/parasitics/$(call handoff_rest,$*).spef \
	  CLOCKS_SDC=constraints/$(DESIGN)_$(call handoff_mode,$*).sdc CLOCKS_STDCELL_LIB_DIR=$(HANDOFF_STDCELL_LIB_DIR) \
	  CLOCKS_SRAM=$(SRAM_MACRO) \
	  CLOCKS_OUT=$@.part \
	  $(HANDOFF_OPENROAD) scripts/handoff_clocks.tcl > $(basename $@).log 2>&1 \
	  || { tail -n 20 $(basename $@).log; exit 1; }
	@mv $@.part $@
	@grep '^handoff_clocks:' $(basename $@).log

# The doc's pin order is committed, and renewed from the last hand-offs of the released two-lane
# set and of the square and four-bank derivatives, each of which follows as a part of its own. Each table is written for
# its own variant's pin sides, which a make of that variant gives; MAKEFLAGS is cleared for it so
# that make -n still reads them.
PIN_ORDER_RELEASED := plumbago_eco1
PIN_ORDER_SQUARE := plumbago_square
PIN_ORDER_FOUR_BANK := plumbago_four_bank
PIN_ORDER_DOC := doc/pin_order.rst
pin_order_table = build/handoff/$(1)/$(DESIGN)_pins.tsv
pin_order_sides = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s VARIANT=$(1) pin-sides)

pin-order:
	@for variant in $(PIN_ORDER_RELEASED) $(PIN_ORDER_SQUARE) $(PIN_ORDER_FOUR_BANK); do \
	  test -f $(call pin_order_table,$$variant) \
	    || { echo "pin-order: no $(call pin_order_table,$$variant), run make handoff VARIANT=$$variant first"; exit 1; }; \
	done
	python3 scripts/handoff_pin_order.py --pins $(call pin_order_table,$(PIN_ORDER_RELEASED)) \
	  --front-end-side $(word 1,$(call pin_order_sides,$(PIN_ORDER_RELEASED))) \
	  --control-side $(word 2,$(call pin_order_sides,$(PIN_ORDER_RELEASED))) \
	  --part "Square derivative" $(call pin_order_table,$(PIN_ORDER_SQUARE)) $(call pin_order_sides,$(PIN_ORDER_SQUARE)) \
	  --part "Four-bank derivative" $(call pin_order_table,$(PIN_ORDER_FOUR_BANK)) $(call pin_order_sides,$(PIN_ORDER_FOUR_BANK)) \
	  --out $(PIN_ORDER_DOC)

pin-sides:
	@echo $(PIN_SIDES)

# TIMING REPLAY
# Every mode and corner from the hand-off folder alone, with the sign-off Liberty and with the
# kit's release. A session that fails leaves its result out, which the comparison fails on.
HANDOFF_REPLAYS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing_$(mode)_$(corner).tsv))
handoff-timing:
	@rm -rf $(HANDOFF_WORK)/replay $(HANDOFF_WORK)/release $(HANDOFF)/reports/timing_replay.txt
	@mkdir -p $(HANDOFF_WORK)/replay $(HANDOFF_WORK)/release $(HANDOFF)/reports
	@$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) \
	  $(addprefix $(HANDOFF_WORK)/replay/,$(HANDOFF_REPLAYS)) $(addprefix $(HANDOFF_WORK)/release/,$(HANDOFF_REPLAYS)) \
	  || true
	@python3 scripts/handoff_timing_check.py --report-json $(SIGNOFF_OUT)/report.json --signoff-timing $(SIGNOFF_OUT)/timing \
	  --replay $(HANDOFF_WORK)/replay --kit-replay $(HANDOFF_WORK)/release \
	  --signoff-lib-dir $(HANDOFF_STDCELL_LIB_DIR) --kit-lib-dir $(HANDOFF_RELEASE_LIB_DIR) \
	  --handoff $(HANDOFF) --tolerance-ps $(HANDOFF_TIMING_TOLERANCE_PS) --out $(HANDOFF)/reports/timing_replay.txt

define handoff_replay
@TIMING_HANDOFF=$(HANDOFF) TIMING_MODE=$(call handoff_mode,$*) TIMING_CORNER=$(call handoff_rest,$*) \
  TIMING_STDCELL_LIB_DIR=$(1) TIMING_SRAM=$(SRAM_MACRO) TIMING_OUT=$@.part \
  $(HANDOFF_STA) scripts/handoff_timing.tcl > $(basename $@).log 2>&1 \
  || { tail -n 20 $(basename $@).log; exit 1; }
@mv $@.part $@
endef

$(HANDOFF_WORK)/replay/timing_%.tsv:
	$(call handoff_replay,$(HANDOFF_STDCELL_LIB_DIR))

$(HANDOFF_WORK)/release/timing_%.tsv:
	$(call handoff_replay,$(HANDOFF_RELEASE_LIB_DIR))

# LIBERTY AGAINST FLAT TIMING
HANDOFF_LIBERTY_RUNS := $(foreach view,flat model,$(foreach corner,$(HANDOFF_CORNERS),liberty_$(view)_$(corner).tsv))
handoff-liberty:
	@rm -rf $(HANDOFF_WORK)/liberty $(HANDOFF)/reports/liberty_check.txt
	@mkdir -p $(HANDOFF_WORK)/liberty $(HANDOFF)/reports
	@$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(addprefix $(HANDOFF_WORK)/liberty/,$(HANDOFF_LIBERTY_RUNS)) \
	  || true
	@python3 scripts/handoff_liberty_check.py --results $(HANDOFF_WORK)/liberty --handoff $(HANDOFF) \
	  --tolerance-ps $(HANDOFF_LIBERTY_TOLERANCE_PS) --unbounded $(HANDOFF_UNBOUNDED_PORTS) \
	  --out $(HANDOFF)/reports/liberty_check.txt

$(HANDOFF_WORK)/liberty/liberty_%.tsv:
	@LIBERTY_HANDOFF=$(HANDOFF) LIBERTY_VIEW=$(call handoff_mode,$*) LIBERTY_CORNER=$(call handoff_rest,$*) \
	  LIBERTY_STDCELL_LIB_DIR=$(HANDOFF_STDCELL_LIB_DIR) LIBERTY_SRAM=$(SRAM_MACRO) LIBERTY_OUT=$@.part \
	  $(HANDOFF_STA) scripts/handoff_liberty.tcl > $(basename $@).log 2>&1 \
	  || { tail -n 20 $(basename $@).log; exit 1; }
	@mv $@.part $@

# ABSTRACT LEF
handoff-lef:
	@mkdir -p $(HANDOFF)/reports $(HANDOFF_WORK)
	@rm -f $(HANDOFF)/reports/lef_check.txt
	@LEF_TECH=$(TECH_LEF) LEF_FILE=$(HANDOFF)/$(DESIGN).lef LEF_PINS=$(HANDOFF)/$(DESIGN)_pins.tsv \
	  LEF_STRAPS=$(HANDOFF_WORK)/supply_straps.tsv LEF_REPORT=$(HANDOFF)/reports/lef_check.txt \
	  $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl > $(HANDOFF_WORK)/lef_check.log 2>&1; status=$$?; \
	  if [ -f $(HANDOFF)/reports/lef_check.txt ]; then cat $(HANDOFF)/reports/lef_check.txt; \
	  else tail -n 20 $(HANDOFF_WORK)/lef_check.log; status=1; fi; \
	  exit $$status
