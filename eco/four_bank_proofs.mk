# GATE AND MUTANT PROOFS OF THE FOUR-BANK COPY
# Included by eco/copy.mk for a variant whose DESIGN_COPY_PATCHES names four_bank. make gate-proofs
# and make mutant-proofs keep their released lists (tests/gates/gates.mk, tests/mutants/mutants.mk),
# which run the copy's script on the copy at eight banks, against release 1.2's units as they stand.
# Each first runs the same proofs at four banks against release 1.2's units given the four-bank
# change of the bank count (the copy's tests/gates/reference_four_banks), with the controls and the
# mutant's counters on banks and QUEUE_DROPS words that exist at four banks.
GATE_FOUR_BANK_OUT := $(BUILD)/gates_four_banks
GATE_FOUR_BANK_PROOFS := regs::gated:equal \
                         readout::gated:equal \
                         crossbar::gated:equal \
                         $(foreach bank,0 1 2 3,queue_bank:$(bank):gated:equal) \
                         regs::counter_clear:differs \
                         regs::config_address:differs \
                         readout::output_pop:differs \
                         crossbar::compare_bin:differs \
                         crossbar::merged_bin:differs \
                         queue_bank:3:slot_head:differs \
                         queue_bank:2:issue_head:differs

# The sign-off mutant holds counter 9's gate open at eight banks, and that counter is gone at four,
# so the gate of each QUEUE_DROPS counter is held open in turn.
MUTANT_FOUR_BANK_OUT := $(BUILD)/mutants_four_banks
MUTANT_FOUR_BANK_PROOFS := $(foreach word,0 1 2 3,regs:$(word):counter_open:equal) \
                           regs::counter_clear:differs

# A failure at four banks stops the target before its eight-bank run.
.PHONY: gate-proofs-four-banks mutant-proofs-four-banks
gate-proofs: gate-proofs-four-banks
mutant-proofs: mutant-proofs-four-banks

gate-proofs-four-banks: $(ECO_COPY)/applied
	GATE_BANK_COUNT=4 $(GATE_SCRIPT) $(GATE_FOUR_BANK_OUT) $(GATE_LANES) $(GATE_FOUR_BANK_PROOFS)

mutant-proofs-four-banks: $(ECO_COPY)/applied
	GATE_BANK_COUNT=4 $(GATE_SCRIPT) $(MUTANT_FOUR_BANK_OUT) $(GATE_LANES) $(MUTANT_FOUR_BANK_PROOFS)

# CLOCK OF A QUEUE SLOT
# Sign-off mutant 12 of the four-bank draw inverts the clock at pin CLK of the gate cell of slot 6
# in queue 2. The slot then loads at the falling edge what it would load at the next rising one,
# and the issue register never reads a slot at the edge after the cycle that writes it, so no
# test can see it. It is proved equal to the RTL at the queue's outputs, compared at both edges,
# with scan_en low and the queue's inputs changing only at a rising edge, as the crossbar's
# registers drive them. The controls must differ: scan_en free, inputs that also change at the
# falling edge, a room check that lets a slot be written while it issues, and the issue gate's
# clock inverted.
GATE_CLOCK_PROOF_OUT := $(BUILD)/gate_clock_proofs
GATE_CLOCK_PROOFS := slot_inverted:equal \
                     slot_inverted_scan:differs \
                     slot_inverted_unheld:differs \
                     slot_inverted_full:differs \
                     issue_inverted:differs

.PHONY: mutant-proof-gate-clock
mutant-proofs: mutant-proof-gate-clock

mutant-proof-gate-clock: $(ECO_COPY)/applied
	scripts/mutant_gate_clock.sh $(GATE_CLOCK_PROOF_OUT) $(GATE_LANES) 4 $(ECO_COPY) $(GATE_CLOCK_PROOFS)
