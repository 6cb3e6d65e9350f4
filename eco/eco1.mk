# ECO eco1: BLOCK_ID AND SPARE CELLS ON EACH SET'S RELEASE 1.4 LAYOUT
# Included for a variant whose settings name ECO_BASE (flow/variants/*_eco1.mk). The frozen RTL,
# bench, tests and flow stay as they are, so that make still builds the base, the set's release
# 1.4 layout, in its own folder. The RTL and test changes are the patches below, which make
# applies to a copy in $(ECO_COPY) by the rules of eco/copy.mk, which the variant's DESIGN_COPY
# includes first. The copy is synthesized with the release settings, and the ECO stage
# (flow/eco1.tcl) patches the base's routed and repaired database (6_eco.odb) and writes this
# variant's 6_eco.odb, which the unchanged fill stage takes to 7_fill.
BASE_BUILD := build/$(ECO_BASE)
# The floorplan and chain check reads the ECO's final layout. The placed layout, whose
# utilization the layout metrics report, is the base's; the ECO stage reports what it adds.
CHECK_FLOORPLAN_DEF := $(BUILD)/7_fill.def
PLACED_DEF := $(BASE_BUILD)/2_place.def

# THE BASE
# Built through fill by the unchanged flow, and its synthesized netlist and filled DEF compared
# with those of run 040 before the ECO starts.
# BASE_SUMS=FILE checks against another list, as when the check is shown to fail.
BASE_SUMS ?= eco/base_run040.sha256
.PHONY: base base-check
base:
	@$(MAKE) --no-print-directory fill $(BASE_BUILD)/power_sources.toml VARIANT=$(ECO_BASE)

# The IR-drop feed points are the base's, from its floorplan.
POWER_SOURCES_BUILT := $(BASE_BUILD)/power_sources.toml
$(BASE_BUILD)/power_sources.toml: base

base-check: base
	@mkdir -p $(BUILD)/reports
	@grep -v '^#' $(BASE_SUMS) | grep -F '  $(BASE_BUILD)/' > $(BUILD)/reports/base_run040.sha256
	@lines=$$(wc -l < $(BUILD)/reports/base_run040.sha256); \
	( echo "base check: $(ECO_BASE) against run 040"; sha256sum -c $(BUILD)/reports/base_run040.sha256; status=$$?; \
	  if [ $$lines -ne 2 ]; then echo "base check: FAIL: $$lines lines for $(BASE_BUILD) in $(BASE_SUMS), 2 expected"; status=1; fi; \
	  if [ $$status -eq 0 ]; then echo "base check: PASS, netlist and filled DEF equal to run 040's"; \
	  else echo "base check: FAIL"; fi; exit $$status ) > $(BUILD)/reports/base_check.txt 2>&1; \
	status=$$?; cat $(BUILD)/reports/base_check.txt; exit $$status

# THE ECO STAGE
# Starts from the base's database before fill, with the copy's synthesized netlist beside it.
ECO_ENV = ECO_BASE_DB=$(BASE_BUILD)/6_eco.odb ECO_SET=$(ECO_SET) ECO_METAL_REVISION=$(ECO_METAL_REVISION) \
          ECO_NETLIST=$(BUILD)/synth.v

$(BUILD)/6_eco.inputs: base-check $(BUILD)/synth.v FORCE
	$(call stamp,$(BASE_BUILD)/6_eco.odb $(BUILD)/synth.v $(LAYOUT_SETUP) flow/eco1.tcl flow/spare_cells.tcl scripts/merge_gds.py scripts/scale_spef.py,$(PNR) $(LAYOUT_THREADS) set $(ECO_SET) revision $(ECO_METAL_REVISION))

$(BUILD)/6_eco.odb: $(BUILD)/6_eco.inputs
	@echo "layout: 6_eco, the ECO $(ECO_NAME) on $(BASE_BUILD)/6_eco.odb"
	@$(LAYOUT_ENV) $(ECO_ENV) $(PNR) flow/eco1.tcl > $(BUILD)/6_eco.log 2>&1 || { tail -n 30 $(BUILD)/6_eco.log; exit 1; }
	@if grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(BUILD)/6_eco.log; then \
	  echo "layout: 6_eco has constraints that match nothing"; exit 1; fi
	@grep '^eco1:' $(BUILD)/6_eco.log

$(BUILD)/6_eco.def $(BUILD)/6_eco.v $(BUILD)/6_eco.gds $(BUILD)/6_eco.spef: $(BUILD)/6_eco.odb

# SIGN-OFF STEPS OF AN ECO
# The base check joins the copy's revision-bit steps.
ECO_SIGNOFF_STEPS := base-check $(COPY_SIGNOFF_STEPS)

# CI
# The lock, design and bench checks of the ECO configuration on the copy (eco/copy.mk).
.PHONY: ci-eco
ci-eco: ci-copy

# PICTURE
# The final layout without fill, the ECO's cells ringed in red and the spare groups in blue,
# written into doc/ and committed (doc/layout_eco1.png for the two-lane block).
ECO_PICTURE := doc/layout_$(if $(filter-out plumbago,$(ECO_BASE)),$(ECO_BASE)_)eco1.png
.PHONY: eco-picture
eco-picture: $(BUILD)/7_fill.odb
	python3 scripts/eco_picture.py --def $(BUILD)/7_fill.def --lef $(STDCELL_LEF) --lef $(SRAM_LEF) \
	  --out $(ECO_PICTURE) --width 1200 --ring 15

# HAND-OFF LEF AGAINST RELEASE 1.4
# The ECO keeps the outline, pins and pin order, so its set's LEF should be release 1.4's byte
# for byte (eco/lef_run040.sha256, from run 040's hand-off folders). On a difference the lines
# that differ from the base's own hand-off LEF, if it is built, are printed.
.PHONY: lef-compare
lef-compare:
	@test -f $(HANDOFF)/$(DESIGN).lef || { echo "lef compare: FAIL, no $(HANDOFF)/$(DESIGN).lef; run make handoff first"; exit 1; }
	@expected=$$(awk '$$2 == "$(ECO_BASE)" {print $$1}' eco/lef_run040.sha256); \
	actual=$$(sha256sum $(HANDOFF)/$(DESIGN).lef | cut -d ' ' -f 1); \
	if [ -z "$$expected" ]; then echo "lef compare: FAIL, no run 040 LEF for $(ECO_BASE)"; exit 1; fi; \
	if [ "$$expected" = "$$actual" ]; then \
	  echo "lef compare: PASS, $(HANDOFF)/$(DESIGN).lef equals release 1.4's LEF of $(ECO_BASE) (run 040, sha256 $$expected)"; \
	else \
	  echo "lef compare: FAIL, $(HANDOFF)/$(DESIGN).lef (sha256 $$actual) differs from release 1.4's ($$expected)"; \
	  if [ -f build/handoff/$(ECO_BASE)/$(DESIGN).lef ]; then diff build/handoff/$(ECO_BASE)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).lef | head -n 40; fi; \
	  exit 1; \
	fi
