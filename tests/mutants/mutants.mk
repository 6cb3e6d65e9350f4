# MUTANT PROOFS
# Sign-off mutants that no test can show at the ports, each proved equal to the RTL at the
# outputs of the unit that holds it, at the variant's lane count, with a control that must
# differ. The one such survivor of the gated RTL holds counter 9's clock gate open (mutant 24
# at two lanes, 25 at four), which clocks the counter with its own value. Its proof and
# control run on the gate proofs' script and miter for the register file.
MUTANT_OUT := $(BUILD)/mutants
MUTANT_PROOFS := regs::counter_open:equal regs::counter_clear:differs

SIGNOFF_STEPS += mutant-proofs
CI_STEPS += mutant-proofs

.PHONY: mutant-proofs
mutant-proofs:
	$(GATE_SCRIPT) $(MUTANT_OUT) $(GATE_LANES) $(MUTANT_PROOFS)
