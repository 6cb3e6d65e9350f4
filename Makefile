# VARIANTS
# The released two-lane block is the default, VARIANT=plumbago_four_lane builds the four-lane
# derivative and VARIANT=plumbago_140mhz the two-lane speed grade at 140 MHz. Each variant's
# settings are in flow/variants, and each builds in its own folder. The top module is plumbago in
# all of them. The three sets of release 1.5 are the ECO eco1 on each of these three layouts,
# VARIANT=SET_eco1, made by eco/eco1.mk on top of the set's own build, its base. Release 1.6 adds
# VARIANT=plumbago_square, a new layout of release 1.5's two-lane RTL in a square outline. The
# seven released configurations keep their builds byte for byte (make released-check). Release
# 1.7 adds VARIANT=plumbago_four_bank, release 1.5's two-lane RTL with four banks of 1024x32
# SRAMs, a second patch set on the copy.
VARIANT ?= plumbago
BASE_VARIANTS := plumbago plumbago_four_lane plumbago_140mhz
ECO_VARIANTS := $(addsuffix _eco1,$(BASE_VARIANTS))
RELEASED_VARIANTS := $(BASE_VARIANTS) $(ECO_VARIANTS) plumbago_square
VARIANTS := $(RELEASED_VARIANTS) plumbago_four_bank
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT is one of $(VARIANTS), not '$(VARIANT)')
endif
DESIGN_DEFINES :=
# The bank memory, and the patch sets applied to the copy after DESIGN_COPY's.
SRAM_MACRO := RM_IHPSG13_2P_512x32_c2_bm_bist
DESIGN_COPY_PATCHES :=
DESIGN_CORE_PERIOD := 8.333
SRAM_CLOCK_LEAD := 0.3
# The released floorplan (two SRAM columns, pins south and north) unless the variant names its own;
# the square derivative's settings are in its variant file.
FLOORPLAN_SCRIPT := floorplan
FLOORPLAN_CORE_HEIGHT :=
FLOORPLAN_SPARE_AREA :=
FLOORPLAN_EDGE_STANDOFF :=
SCAN_EDGE := north
SPARE_CELLS := 0
PLACE_DENSITY :=
TREE_RULE_ACROSS_MACROS := 0
# What the floorplan check and the hand-off's pin order hold the layout to: the macro arrangement
# (columns or corner_pairs), the front-end and control sides, and the placed utilization's
# tolerance around 53%.
FLOORPLAN_MACROS := columns
PIN_SIDES := south north
FLOORPLAN_UTILIZATION_TOLERANCE := 2.0
CI_RTL_OF :=
DESIGN_COPY :=
ECO_BASE :=
ECO_SIGNOFF_STEPS :=
include flow/variants/$(VARIANT).mk
# The bank count that the variant's defines give, 8 without the define.
DESIGN_BANKS := $(or $(patsubst PLUMBAGO_BANKS=%,%,$(filter PLUMBAGO_BANKS=%,$(DESIGN_DEFINES))),8)
# The lane count that the variant's defines give, 2 without the define, as the RTL takes it.
DESIGN_PEAK_LANES := $(or $(patsubst PLUMBAGO_PEAK_LANES=%,%,$(filter PLUMBAGO_PEAK_LANES=%,$(DESIGN_DEFINES))),2)
# The reports and checks that name the macro or count the banks read both from the environment,
# so their released command lines stay as they were.
export SRAM_MACRO DESIGN_BANKS

# The functional constraints take the core period from the environment, and the released
# 8.333 ns without it, so synthesis, the layout, the reports and the checks all read the
# variant's period. The sign-off configuration sets it for its own run.
export PLUMBAGO_CORE_PERIOD := $(DESIGN_CORE_PERIOD)

DESIGN := plumbago
BUILD := build/$(VARIANT)
CONFIG := signoff/$(VARIANT).toml
SIGNOFF_OUT := build/signoff/$(VARIANT)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
FLOW_SDC := constraints/$(DESIGN)_func.sdc

.PHONY: all synth equiv bench signoff early ci handoff clean design-json FORCE
all: synth

include tools/tools.mk

# CONTENT STAMPS
# A stage depends on a stamp that is rewritten only when the content of its inputs or its
# command changes, so stages redo on content and not on file dates.
# $(call stamp,FILES,WORDS) in the recipe of a target STAGE.inputs that depends on FORCE.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.inputs: FORCE
	$(call stamp,$(RTL) $(SDC) $(SYNTH_SCRIPT),$(SYNTH_RUN) $(SYNTH_VERSION) core period $(DESIGN_CORE_PERIOD))

# DESIGN JSON OF A VARIANT
# A variant's design JSON is design.json with its defines, core period and bank memory. Its
# sign-off configuration compares the committed one with this, and make design-json renews the
# committed one.
$(BUILD)/design.json: design.json scripts/variant_design.py flow/variants/$(VARIANT).mk
	@mkdir -p $(@D)
	python3 scripts/variant_design.py --base design.json $(addprefix --define ,$(DESIGN_DEFINES)) \
	  --clock core_clk=$(DESIGN_CORE_PERIOD) --macro $(SRAM_MACRO) \
	  $(if $(DESIGN_COPY),--copy $(ECO_COPY) $(addprefix --add-file ,$(ECO_ADDED_FILES))) --out $@

design-json: $(BUILD)/design.json
	@if [ "$(DESIGN_JSON)" = design.json ]; then echo "design-json: $(VARIANT) reads design.json itself"; exit 1; fi
	cp $< $(DESIGN_JSON)

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@echo "synthesis: $@"
	@$(SYNTH_RUN) > $(BUILD)/synth.log 2>&1 || { tail -n 20 $(BUILD)/synth.log; exit 1; }
	@cat $(BUILD)/reports/synth_count.txt

# THE COPY OF RELEASE 1.5'S RTL AND BENCH, AND THE ECO
# A variant of release 1.5's RTL builds a patched copy (eco/copy.mk); an ECO variant also has a
# base, the ECO stage and own checks (eco/eco1.mk).
ifneq ($(DESIGN_COPY),)
include eco/copy.mk
endif
ifneq ($(ECO_BASE),)
include eco/eco1.mk
endif

# LAYOUT
include flow/layout.mk

# EQUIVALENCE
# The last netlist of the flow against the RTL; CI names the placed one.
EQUIV_NETLIST ?= $(FINAL).v
equiv: $(BUILD)/equiv/passed

$(BUILD)/equiv.inputs: $(EQUIV_NETLIST) $(BUILD)/synth.v FORCE
	$(call stamp,$(RTL) $(EQUIV_NETLIST) $(EQUIV_JOB) $(EQUIV_PREPARE_SCRIPT),$(EQUIV_NETLIST) $(EQUIV_REFERENCE) $(EQUIV) $(EQUIV_WALL_S) $(EQUIV_THREADS))

$(BUILD)/equiv/passed: $(BUILD)/equiv.inputs
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	$(EQUIV_RUN)


# IR-DROP FEED POINTS
# The sign-off configuration includes the committed list, and its rebuilt check compares it with
# the one from this floorplan; make power-sources renews the committed one.
POWER_SOURCES := signoff/$(VARIANT)_sources.toml
# An ECO variant's are its base's (eco/eco1.mk).
POWER_SOURCES_BUILT ?= $(BUILD)/power_sources.toml
.PHONY: power-sources
power-sources: $(BUILD)/power_sources.toml
	cp $< $(POWER_SOURCES)

$(BUILD)/power_sources.toml: $(BUILD)/1_floorplan.odb scripts/power_sources.tcl
	@SOURCES_DEF=$(BUILD)/1_floorplan.def SOURCES_SRAM=$(SRAM_MACRO) SOURCES_TOML=$@ $(OPENROAD) scripts/power_sources.tcl \
	  > $(BUILD)/power_sources.log 2>&1 || { tail -n 20 $(BUILD)/power_sources.log; exit 1; }
	@grep '^power_sources:' $(BUILD)/power_sources.log

# BENCH
# Every run of the testbench on the RTL, in Verilator as sign-off runs it and in the simulator.
# The bench of a variant with a copy is the copy's (BENCH_TB_ROOT).
BENCH_TB_ROOT ?=
bench: $(if $(DESIGN_COPY),$(ECO_COPY)/applied)
	BENCH_DESIGN=$(DESIGN_JSON) BENCH_OUT=$(abspath $(BUILD))/tb BENCH_TB_ROOT=$(BENCH_TB_ROOT) scripts/bench.sh

# SIGN-OFF
# Every stage from the RTL to the filled GDS, the sign-off run, then the checks that the sign-off
# command does not make. Each runs, and the target fails at the end if any failed.
# SIGNOFF_FLAGS=--release holds the run to the release bars, with nothing left open.
SIGNOFF_STEPS := $(if $(filter $(VARIANT),$(RELEASED_VARIANTS)),build-check) $(ECO_SIGNOFF_STEPS) $(if $(ECO_BASE),,$(COPY_SIGNOFF_STEPS)) signoff-run signoff-xcheck signoff-floorplan signoff-bank-slack signoff-metrics $(if $(ECO_BASE),,overflow-report)
SIGNOFF_FLAGS ?=
signoff: fill
	@$(MAKE) --no-print-directory steps STEPS="$(SIGNOFF_STEPS)"

.PHONY: $(SIGNOFF_STEPS)
signoff-run: $(POWER_SOURCES_BUILT) $(if $(filter-out design.json,$(DESIGN_JSON)),$(BUILD)/design.json)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)

XCHECK_TB_ROOT ?=
signoff-xcheck: $(if $(DESIGN_COPY),$(ECO_COPY)/applied)
	XCHECK_DESIGN=$(DESIGN_JSON) XCHECK_OUT=$(abspath $(BUILD))/xcheck XCHECK_TB_ROOT=$(XCHECK_TB_ROOT) scripts/xcheck_reset.sh

signoff-floorplan: check-floorplan

# Per-bank slack and the layout metrics on the sign-off run's own extraction.
signoff-bank-slack:
	@$(MAKE) --no-print-directory bank-slack REPORT_PARASITICS=$(SIGNOFF_OUT)/parasitics

signoff-metrics:
	@$(MAKE) --no-print-directory layout-metrics REPORT_PARASITICS=$(SIGNOFF_OUT)/parasitics

# Each adds its targets to the sign-off steps, so these come after their list.
include flow/scan_shift.mk
include scripts/own_checks.mk
include scripts/fill.mk

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/$(VARIANT)_early

# CI
# For each variant: lock, design, bench, coverage and mutant checks, the flow through global
# placement with its own checks, the placed netlist proved equal to the RTL, the early sign-off
# on the placed layout, the floorplan check, and the scan shift simulation on the placed netlist.
# A variant whose RTL and bench are another's (CI_RTL_OF in its settings) leaves the bench,
# coverage, mutants and the RTL's own proofs and long run to that variant, and runs the lock and
# design checks in their place. An ECO variant runs the lock, design and bench checks of its
# configuration on its patched copy, so that every set's BLOCK_ID is simulated. The variants run
# side by side, each into its own log, which is printed whole once all have ended.
CI_STEPS := ci-signoff ci-place ci-equiv ci-early ci-floorplan ci-scan
CI_RTL_STEPS := ci-signoff gate-proofs mutant-proofs late-shot-count
CI_LOGS := build/ci
.PHONY: ci-variant ci-design
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	for variant in $(VARIANTS); do \
	  { $(MAKE) --no-print-directory ci-variant VARIANT=$$variant > $(CI_LOGS)/$$variant.log 2>&1; \
	    echo $$? > $(CI_LOGS)/$$variant.status; } & \
	done; \
	wait; \
	failed=; \
	for variant in $(VARIANTS); do \
	  echo "=== variant $$variant"; \
	  cat $(CI_LOGS)/$$variant.log; \
	  [ "$$(cat $(CI_LOGS)/$$variant.status 2>/dev/null)" = 0 ] || failed="$$failed $$variant"; \
	done; \
	[ -z "$$failed" ] || { echo "ci: failed for$$failed"; exit 1; }; \
	echo "ci: passed for $(VARIANTS)"

ci-variant:
	@$(MAKE) --no-print-directory steps \
	  STEPS="$(if $(ECO_BASE),ci-eco,$(if $(DESIGN_COPY),ci-copy $(filter-out $(CI_RTL_STEPS),$(CI_STEPS)),$(if $(CI_RTL_OF),ci-design $(filter-out $(CI_RTL_STEPS),$(CI_STEPS)),$(CI_STEPS))))"

.PHONY: $(CI_STEPS)
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(VARIANT)_ci

ci-design:
	@echo "ci: $(VARIANT) has the RTL and bench of $(CI_RTL_OF), whose CI runs them"
	signoff run $(CONFIG) --only lock,design --out build/signoff/$(VARIANT)_ci

ci-place: $(PLACED_DEF) $(PLACED_NETLIST)

ci-equiv: $(PLACED_NETLIST)
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST)

ci-early: early

ci-floorplan: check-floorplan

ci-scan: $(PLACED_NETLIST)
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PLACED_NETLIST)

# Runs each of STEPS whatever the others give, and closes with the count.
.PHONY: steps
steps:
	@passed=0; failed=0; failures=; \
	for step in $(STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# GLOBAL-ROUTE OVERFLOW
# The gcell edges over the derated capacity at the last global route of the variant's own layout,
# beside the other layouts' that are built. No overflow is the aim, not a gate: the step fails only
# when a report cannot be read. An ECO variant's routing is its base's.
.PHONY: overflow-report
overflow-report: $(BUILD)/4_route.odb
	@mkdir -p $(BUILD)/reports
	@python3 scripts/overflow_report.py --report $(BUILD)/4_route_congestion.rpt --name $(VARIANT) \
	  $(foreach variant,$(filter-out $(VARIANT) $(ECO_VARIANTS),$(VARIANTS)),$(if $(wildcard build/$(variant)/4_route_congestion.rpt),--compare $(variant)=build/$(variant)/4_route_congestion.rpt)) \
	  > $(BUILD)/reports/overflow.txt 2>&1; \
	status=$$?; grep -v '^overflow:    ' $(BUILD)/reports/overflow.txt; exit $$status

# THE KIT'S EXTRA DRC RULES
# The sign-off configuration leaves the extra rules out over 10,000 cells ([decks] in the common
# file). They run on their own on a release's filled GDS, from a copy of the configuration that
# differs only in extra_rules = true, into a folder of their own.
EXTRA_CONFIG_DIR := build/extra/$(VARIANT)
.PHONY: extra-drc
extra-drc: $(FINAL).gds
	@mkdir -p $(EXTRA_CONFIG_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/plumbago_common.toml > $(EXTRA_CONFIG_DIR)/plumbago_common.toml
	@grep -q '^extra_rules = true$$' $(EXTRA_CONFIG_DIR)/plumbago_common.toml || { echo "extra drc: no extra_rules line to set"; exit 1; }
	sed 's|"signoff/plumbago_common.toml"|"$(EXTRA_CONFIG_DIR)/plumbago_common.toml"|' $(CONFIG) > $(EXTRA_CONFIG_DIR)/$(VARIANT).toml
	signoff run $(EXTRA_CONFIG_DIR)/$(VARIANT).toml --only drc --out build/signoff/$(VARIANT)_extra

# THE RELEASED BUILDS
# A released configuration's synthesized netlist and filled DEF, byte for byte as its release
# run gave them: run 040 for the three release 1.4 layouts, run 043 for the three ECO sets and
# run 047 for plumbago_square. make released-check builds and checks all seven. BUILD_SUMS=FILES
# checks against other lists, as when the check is shown to fail.
BUILD_SUMS ?= eco/base_run040.sha256 eco/eco1_run043.sha256 eco/square_run047.sha256
.PHONY: build-check released-check
build-check: fill
	@mkdir -p $(BUILD)/reports
	@grep -hv '^#' $(BUILD_SUMS) | grep -F '  $(BUILD)/' > $(BUILD)/reports/build_sums.sha256; 	lines=$$(wc -l < $(BUILD)/reports/build_sums.sha256); 	( echo "build check: $(VARIANT) against $(BUILD_SUMS)"; sha256sum -c $(BUILD)/reports/build_sums.sha256; status=$$?; 	  if [ $$lines -ne 2 ]; then echo "build check: FAIL: $$lines lines for $(BUILD) in $(BUILD_SUMS), 2 expected"; status=1; fi; 	  if [ $$status -eq 0 ]; then echo "build check: PASS, netlist and filled DEF equal to the release run's"; 	  else echo "build check: FAIL"; fi; exit $$status ) > $(BUILD)/reports/build_check.txt 2>&1; 	status=$$?; cat $(BUILD)/reports/build_check.txt; exit $$status

# One variant after the other, since an ECO set's build also makes its base's.
released-check:
	@failed=; for variant in $(RELEASED_VARIANTS); do 	  $(MAKE) --no-print-directory build-check VARIANT=$$variant || failed="$$failed $$variant"; 	done; 	[ -z "$$failed" ] || { echo "released check: FAIL for$$failed"; exit 1; }; 	echo "released check: PASS, the seven released builds are byte for byte those of runs 040, 043 and 047"

# PLACES OF THE ECO'S CELLS
# The integration notes' page of revision tie pairs and spare groups, from the final layouts of the
# three ECO sets and of the square and four-bank derivatives, whose spare groups the placement
# reports.
.PHONY: eco-places
ECO_PLACES_DOC := doc/eco1_places.rst
eco-places:
	python3 scripts/eco_places.py --lef $(STDCELL_LEF) \
	  $(foreach variant,$(ECO_VARIANTS),--set $(patsubst %_eco1,%,$(variant)) build/$(variant)/7_fill.def build/$(variant)/reports/spare_groups.txt) \
	  --set plumbago_square build/plumbago_square/7_fill.def build/plumbago_square/2_place_spare_groups.txt \
	  --set plumbago_four_bank build/plumbago_four_bank/7_fill.def build/plumbago_four_bank/2_place_spare_groups.txt \
	  --out $(ECO_PLACES_DOC)

# HAND-OFF
include scripts/handoff.mk
include tests/gates/gates.mk
include tests/mutants/mutants.mk
include scripts/mutant_reset.mk
include scripts/long_bench.mk

# THE FOUR-BANK DERIVATIVE
# Its SRAM power from the macro's data, after the sign-off run whose activity it reads, and its
# hand-off set in build/handoff/plumbago_four_bank, after the bank and layout reports that the
# set takes.
ifneq ($(filter four_bank,$(DESIGN_COPY_PATCHES)),)
SIGNOFF_STEPS += sram-energy handoff
endif

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT) build/signoff/$(VARIANT)_* $(HANDOFF) $(HANDOFF_WORK)

FORCE:
