# MUTANT PROOFS
# Sign-off mutants that no test can show at the ports, each proved equal to the RTL at the
# outputs of the smallest unit that hides it, at the variant's lane count. Each
# CHANGE:UNIT:BANK:EXPECT names a change of tests/mutants/mutate.tcl. The controls must differ,
# so that a miter that sees too little fails: slot_write itself is seen at the queue's own pins
# (an address while nothing issues), room changes both units, and increment reaches the memory
# only through the gated bank.
MUTANT_OUT := $(BUILD)/mutants

MUTANT_LANES_plumbago := 2
MUTANT_PROOFS_plumbago := offered_as:queue:4:equal \
                          slot_write:queue_bank:7:equal \
                          slot_write:queue:7:differs \
                          room:queue:4:differs \
                          room:queue_bank:7:differs \
                          increment:queue_bank:7:differs

MUTANT_LANES_plumbago_four_lane := 4
MUTANT_PROOFS_plumbago_four_lane := slot_running:queue:6:equal \
                                    slot_write:queue:6:differs \
                                    room:queue:6:differs

SIGNOFF_STEPS += mutant-proofs
CI_STEPS += mutant-proofs

.PHONY: mutant-proofs
mutant-proofs:
	tests/mutants/prove.sh $(MUTANT_OUT) $(MUTANT_LANES_$(VARIANT)) $(MUTANT_PROOFS_$(VARIANT))
