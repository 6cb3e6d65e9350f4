# THE COPY OF RELEASE 1.5'S RTL, BENCH AND TESTS
# Included for a variant whose settings name DESIGN_COPY (the patch set, eco1): the ECO sets of
# release 1.5 (flow/variants/*_eco1.mk, which also name ECO_BASE and so take eco/eco1.mk on top)
# and a new layout of release 1.5's RTL such as plumbago_square, which runs the normal layout
# flow from the copy's netlist. rtl/, tb/ and tests/ stay as they are; make copies them to
# $(ECO_COPY) and applies the patches there, and the copy is synthesized with the release
# settings and the variant's defines, its set among them (PLUMBAGO_SET).
# A derivative such as plumbago_four_bank names further patch sets in DESIGN_COPY_PATCHES. Each
# goes on after DESIGN_COPY's, with its rtl, tb, tests and proofs patches in that order.
ECO_COPY := $(BUILD)/copy
ECO_PATCHES := eco/$(DESIGN_COPY)_rtl.patch eco/$(DESIGN_COPY)_tb.patch eco/$(DESIGN_COPY)_tests.patch
ECO_PATCHES += $(foreach set,$(DESIGN_COPY_PATCHES),$(foreach part,rtl tb tests proofs,eco/$(set)_$(part).patch))
# Files that only the copy has, each listed in the design JSON before the file after the colon.
ECO_ADDED_FILES := rtl/plumbago_revision_bit.sv:rtl/plumbago_regs.sv
# The metal revision, as the revision define gives it (0 unless a metal-only change sets it in
# its RTL patch). The revision-bit check holds each bit to the tie cell of this value.
ECO_METAL_REVISION := $(or $(patsubst PLUMBAGO_METAL_REVISION=%,%,$(filter PLUMBAGO_METAL_REVISION=%,$(DESIGN_DEFINES))),0)

# THE COPY
# rtl/, tb/ and tests/ copied and patched; redone when a patch or a copied file changes.
.PHONY: eco-copy
eco-copy: $(ECO_COPY)/applied

# Every patch of the sets must be there: a missing one stops the copy.
$(BUILD)/copy.inputs: FORCE
	@for patch in $(ECO_PATCHES); do \
	  [ -f $$patch ] || { echo "eco copy: no $$patch"; exit 1; }; \
	done
	$(call stamp,$(ECO_PATCHES) $(sort $(shell find rtl tb tests -type f)),copy of rtl tb tests)

$(ECO_COPY)/applied: $(BUILD)/copy.inputs
	@rm -rf $(ECO_COPY)
	@mkdir -p $(ECO_COPY)
	@cp -r rtl tb tests $(ECO_COPY)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_COPY) --no-backup-if-mismatch < $$patch || { echo "eco copy: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco copy: $(ECO_PATCHES) applied to $(ECO_COPY)"
	@touch $@

$(BUILD)/synth.inputs: $(ECO_COPY)/applied

# The bench runs, proofs and the reset X check read the copy: the gate and mutant proofs run the
# copy's own scripts, whose register-file miter leaves out the read of word 0x00F, which release
# 1.2's copy lacks.
GATE_SCRIPT := $(ECO_COPY)/tests/gates/prove.sh
BENCH_TB_ROOT := $(abspath $(ECO_COPY))
XCHECK_TB_ROOT := $(abspath $(ECO_COPY))

# The steps that read the copy wait for it.
gate-proofs mutant-proofs late-shot-count: $(ECO_COPY)/applied

# The four_bank set's own gate and mutant proofs at four banks
ifneq ($(filter four_bank,$(DESIGN_COPY_PATCHES)),)
include eco/four_bank_proofs.mk
endif

# The scan shift runs the copy's scan bench, which a later patch set may change.
scan-shift: $(ECO_COPY)/applied
scan-shift: export SCAN_TB_ROOT := $(abspath $(ECO_COPY))

# REVISION BITS
# Each revision bit traced in the final netlist from read_data to its own tie cell, with the
# other cell of its pair placed beside it.
COPY_SIGNOFF_STEPS := revision-bits revision-bits-fault
.PHONY: revision-bits revision-bits-fault
revision-bits: $(BUILD)/7_fill.odb
	@mkdir -p $(BUILD)/reports
	@python3 scripts/revision_bits.py --netlist $(BUILD)/7_fill.v --def $(BUILD)/7_fill.def \
	  --revision $(ECO_METAL_REVISION) > $(BUILD)/reports/revision_bits.txt 2>&1; \
	status=$$?; cat $(BUILD)/reports/revision_bits.txt; exit $$status

# The same check seen to fail: the final netlist with revision bit 2's tie output net cut, the net
# found from the wrapper's tie cell by its instance name. This step passes only if the check then
# fails on that bit.
revision-bits-fault: $(BUILD)/7_fill.odb
	@mkdir -p $(BUILD)/reports
	@python3 scripts/revision_bits.py --netlist $(BUILD)/7_fill.v --cut-bit 2 --revision $(ECO_METAL_REVISION) \
	  --write-cut $(BUILD)/reports/revision_bits_fault.v || { echo "revision bits fault: FAIL, no tie output net of bit 2 to cut"; exit 1; }
	@python3 scripts/revision_bits.py --netlist $(BUILD)/reports/revision_bits_fault.v --def $(BUILD)/7_fill.def \
	  --revision $(ECO_METAL_REVISION) > $(BUILD)/reports/revision_bits_fault.txt 2>&1; \
	status=$$?; cat $(BUILD)/reports/revision_bits_fault.txt; \
	if [ $$status -ne 0 ] && grep -q '^revision bits: FAIL bit 2:' $(BUILD)/reports/revision_bits_fault.txt; then \
	  echo "revision bits fault: PASS, the check fails on the netlist with bit 2 cut"; \
	else echo "revision bits fault: FAIL, the check did not fail on bit 2"; exit 1; fi

# CI
# The lock, design and bench checks of the variant's configuration on the copy.
.PHONY: ci-copy
ci-copy: $(ECO_COPY)/applied
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/$(VARIANT)_ci

# A NEW LAYOUT OF THE COPY
# The spare groups go in at placement (flow/place.tcl), so the final layout is held to the places
# that the placement stage gave them, and the floorplan and chain check runs on the final layout
# as well as on the placed one.
ifeq ($(ECO_BASE),)
COPY_SIGNOFF_STEPS += spare-groups spare-groups-fault floorplan-final
# Bank channels that must hold a spare group: four in the released arrangement, unless the
# variant's settings give its own count.
SPARE_CHANNELS ?= 4
.PHONY: spare-groups spare-groups-fault floorplan-final
spare-groups: $(BUILD)/7_fill.odb
	@mkdir -p $(BUILD)/reports
	@python3 scripts/spare_groups.py --groups $(BUILD)/2_place_spare_groups.txt --def $(FINAL_DEF) \
	  --channels $(SPARE_CHANNELS) > $(BUILD)/reports/spare_groups.txt 2>&1; \
	status=$$?; cat $(BUILD)/reports/spare_groups.txt; exit $$status

# The same check seen to fail: the final DEF with the cells of group spare_g00 moved 300 um east,
# as a later placement that spread them would leave them. Passes only if the check then fails on
# that group.
spare-groups-fault: $(BUILD)/7_fill.odb
	@mkdir -p $(BUILD)/reports
	@awk '/^ *- spare_g00_/ && match($$0, /\( -?[0-9]+ -?[0-9]+ \)/) { \
	    split(substr($$0, RSTART + 2, RLENGTH - 4), xy, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "( " xy[1] + 300000 " " xy[2] " )" substr($$0, RSTART + RLENGTH) } { print }' \
	  $(FINAL_DEF) > $(BUILD)/reports/spare_groups_fault.def
	@! cmp -s $(FINAL_DEF) $(BUILD)/reports/spare_groups_fault.def || { echo "spare groups fault: FAIL, no cell of spare_g00 to move"; exit 1; }
	@python3 scripts/spare_groups.py --groups $(BUILD)/2_place_spare_groups.txt --def $(BUILD)/reports/spare_groups_fault.def \
	  --channels $(SPARE_CHANNELS) > $(BUILD)/reports/spare_groups_fault.txt 2>&1; \
	status=$$?; tail -n 3 $(BUILD)/reports/spare_groups_fault.txt; \
	if [ $$status -ne 0 ] && grep -q '^spare groups: FAIL spare_g00 ' $(BUILD)/reports/spare_groups_fault.txt; then \
	  echo "spare groups fault: PASS, the check fails on the layout with spare_g00 moved"; \
	else echo "spare groups fault: FAIL, the check did not fail on spare_g00"; exit 1; fi

# The final layout's utilization counts the clock tree and the repair and hold buffers, as the
# released sets' routed 53.6 to 54.1% do, so it is held to the released check's 53 +- 2%; the
# variant's 53 +- 1% holds the placed layout (signoff-floorplan and CI's floorplan check).
floorplan-final: $(BUILD)/7_fill.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_FLOORPLAN_DEF=$(FINAL_DEF) FLOORPLAN_UTILIZATION_TOLERANCE=2.0
endif
