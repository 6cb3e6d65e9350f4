# VARIANTS
# The released two-lane block is the default, VARIANT=plumbago_four_lane builds the four-lane
# derivative and VARIANT=plumbago_140mhz the two-lane speed grade at 140 MHz. Each variant's
# settings are in flow/variants, and each builds in its own folder. The top module is plumbago in
# all of them. The three sets of release 1.5 are the ECO eco1 on each of these three layouts,
# VARIANT=SET_eco1, made by eco/eco1.mk on top of the set's own build, its base.
VARIANT ?= plumbago
BASE_VARIANTS := plumbago plumbago_four_lane plumbago_140mhz
ECO_VARIANTS := $(addsuffix _eco1,$(BASE_VARIANTS))
VARIANTS := $(BASE_VARIANTS) $(ECO_VARIANTS)
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT is one of $(VARIANTS), not '$(VARIANT)')
endif
DESIGN_DEFINES :=
DESIGN_CORE_PERIOD := 8.333
SRAM_CLOCK_LEAD := 0.3
CI_RTL_OF :=
ECO_BASE :=
ECO_SIGNOFF_STEPS :=
include flow/variants/$(VARIANT).mk
# The lane count that the variant's defines give, 2 without the define, as the RTL takes it.
DESIGN_PEAK_LANES := $(or $(patsubst PLUMBAGO_PEAK_LANES=%,%,$(filter PLUMBAGO_PEAK_LANES=%,$(DESIGN_DEFINES))),2)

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
# A variant's design JSON is design.json with its defines and core period. Its sign-off
# configuration compares the committed one with this, and make design-json renews the committed one.
$(BUILD)/design.json: design.json scripts/variant_design.py flow/variants/$(VARIANT).mk
	@mkdir -p $(@D)
	python3 scripts/variant_design.py --base design.json $(addprefix --define ,$(DESIGN_DEFINES)) \
	  --clock core_clk=$(DESIGN_CORE_PERIOD) \
	  $(if $(ECO_BASE),--copy $(ECO_COPY) $(addprefix --add-file ,$(ECO_ADDED_FILES))) --out $@

design-json: $(BUILD)/design.json
	@if [ "$(DESIGN_JSON)" = design.json ]; then echo "design-json: $(VARIANT) reads design.json itself"; exit 1; fi
	cp $< $(DESIGN_JSON)

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@echo "synthesis: $@"
	@$(SYNTH_RUN) > $(BUILD)/synth.log 2>&1 || { tail -n 20 $(BUILD)/synth.log; exit 1; }
	@cat $(BUILD)/reports/synth_count.txt

# ECO
# An ECO variant's copy, base, ECO stage and own checks.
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
	@SOURCES_DEF=$(BUILD)/1_floorplan.def SOURCES_TOML=$@ $(OPENROAD) scripts/power_sources.tcl \
	  > $(BUILD)/power_sources.log 2>&1 || { tail -n 20 $(BUILD)/power_sources.log; exit 1; }
	@grep '^power_sources:' $(BUILD)/power_sources.log

# BENCH
# Every run of the testbench on the RTL, in Verilator as sign-off runs it and in the simulator.
# An ECO variant's bench is the copy's (BENCH_TB_ROOT).
BENCH_TB_ROOT ?=
bench: $(if $(ECO_BASE),$(ECO_COPY)/applied)
	BENCH_DESIGN=$(DESIGN_JSON) BENCH_OUT=$(abspath $(BUILD))/tb BENCH_TB_ROOT=$(BENCH_TB_ROOT) scripts/bench.sh

# SIGN-OFF
# Every stage from the RTL to the filled GDS, the sign-off run, then the checks that the sign-off
# command does not make. Each runs, and the target fails at the end if any failed.
# SIGNOFF_FLAGS=--release holds the run to the release bars, with nothing left open.
SIGNOFF_STEPS := $(ECO_SIGNOFF_STEPS) signoff-run signoff-xcheck signoff-floorplan signoff-bank-slack signoff-metrics
SIGNOFF_FLAGS ?=
signoff: fill
	@$(MAKE) --no-print-directory steps STEPS="$(SIGNOFF_STEPS)"

.PHONY: $(SIGNOFF_STEPS)
signoff-run: $(POWER_SOURCES_BUILT) $(if $(filter-out design.json,$(DESIGN_JSON)),$(BUILD)/design.json)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)

XCHECK_TB_ROOT ?=
signoff-xcheck: $(if $(ECO_BASE),$(ECO_COPY)/applied)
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
	  STEPS="$(if $(ECO_BASE),ci-eco,$(if $(CI_RTL_OF),ci-design $(filter-out $(CI_RTL_STEPS),$(CI_STEPS)),$(CI_STEPS)))"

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

# PLACES OF THE ECO'S CELLS
# The integration notes' page of revision tie pairs and spare groups, from the three ECO builds.
.PHONY: eco-places
eco-places:
	python3 scripts/eco_places.py $(foreach variant,$(ECO_VARIANTS),--set $(patsubst %_eco1,%,$(variant)):build/$(variant)) \
	  --out doc/eco1_places.rst

# HAND-OFF
include scripts/handoff.mk
include tests/gates/gates.mk
include tests/mutants/mutants.mk
include scripts/long_bench.mk

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT) build/signoff/$(VARIANT)_* $(HANDOFF) $(HANDOFF_WORK)

FORCE:
