# ===========================================================================
# proofs.mk -- induction proofs of surviving mutants
# ===========================================================================

# Induction proof of the height iteration's clear in geometry, the seed-2
# mutant 98, with its control and its proof without the invariant, in under
# a minute
.PHONY: settle-iteration-induction
settle-iteration-induction:
	tests/proofs/settle_iteration_induction.sh $(BUILD)/settle_iteration_induction
