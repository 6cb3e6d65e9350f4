# PROOF OF THE LOST RESET OF CYCLE_END
# The sign-off mutant that takes the reset off cycle_end in the acquisition unit (107 in the control
# draw of the two-lane bases, 109 at four lanes) survives where the sign-off command's own proof runs
# out of time. It is proved equal to the RTL at the outputs of the front end, which holds both
# cycle_end and acq_end, its only reader, at the variant's lane count and on the variant's RTL (the
# copy's for a variant with a copy). Two controls move the reset on these registers and must differ.
# The proof steps whole cycles, so every reset in it covers a clock edge, as the reset synchronizer
# ensures in functional mode. A reset pulse in scan mode that ends before the next edge would leave
# the mutant's cycle_end as it was, and is not covered.
RESET_PROOF_OUT := $(BUILD)/reset_proofs
RESET_PROOF_ROOT := $(if $(DESIGN_COPY),$(ECO_COPY),.)
RESET_PROOFS := cycle_end_unreset:equal acq_end_unreset:differs cycle_end_set:differs

# In CI only the variants that own their RTL run it, as they run the gate proofs.
SIGNOFF_STEPS += reset-mutant-proof
CI_STEPS += reset-mutant-proof
CI_RTL_STEPS += reset-mutant-proof

.PHONY: reset-mutant-proof
reset-mutant-proof: $(if $(DESIGN_COPY),$(ECO_COPY)/applied)
	scripts/mutant_reset.sh $(RESET_PROOF_OUT) $(DESIGN_PEAK_LANES) $(RESET_PROOF_ROOT) $(RESET_PROOFS)
