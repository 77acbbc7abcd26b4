# Proofs of the mutant survivors

PROOFS := build/proofs
PROOF_NAMES := drain_group_waiting mq_crossing_skip raw_new_groups_above
prove = python3 tests/proofs/prove.py --rtl $(ECO2_SRC)/rtl --out $(PROOFS)

.PHONY: prove-survivors $(addprefix prove-,$(PROOF_NAMES))

# Prove each survivor of the release 1.1 draw unseen on the patched copy, and
# check that a fault of the same signal gives a counterexample. The runs take
# one solver thread at a time and a few minutes in all.
prove-survivors: $(ECO2_SRC)/patched
	@$(prove)

$(addprefix prove-,$(PROOF_NAMES)): prove-%: $(ECO2_SRC)/patched
	@$(prove) $*
