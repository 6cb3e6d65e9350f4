# GATE PROOFS
# Each gated unit against release 1.2's copy of it in tests/gates/reference, at the variant's
# lane count. UNIT:BANK:CHANGE:EXPECT, where CHANGE is gated for the RTL as it stands or a
# change of tests/gates/narrow.tcl. The narrowed controls must differ, so that a miter that
# sees too little fails.
# An ECO variant runs its copy's script on its copy (eco/eco1.mk).
GATE_SCRIPT ?= tests/gates/prove.sh
GATE_OUT := $(BUILD)/gates
GATE_BANKS := 0 1 2 3 4 5 6 7

GATE_LANES := $(DESIGN_PEAK_LANES)

GATE_PROOFS := regs::gated:equal \
               readout::gated:equal \
               crossbar::gated:equal \
               $(foreach bank,$(GATE_BANKS),queue_bank:$(bank):gated:equal) \
               regs::counter_clear:differs \
               regs::config_address:differs \
               readout::output_pop:differs \
               crossbar::compare_bin:differs \
               crossbar::merged_bin:differs \
               queue_bank:5:slot_head:differs \
               queue_bank:2:issue_head:differs

SIGNOFF_STEPS += gate-proofs
CI_STEPS += gate-proofs

.PHONY: gate-proofs
gate-proofs:
	$(GATE_SCRIPT) $(GATE_OUT) $(GATE_LANES) $(GATE_PROOFS)
