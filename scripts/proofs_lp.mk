# Equivalence proofs of the low-power derivative

PROOFS_LP := build/proofs_lp
PROOF_LP_UNITS := bank_store seg_store seg_writer pass_seq mq_lane raw_lane_sp raw_lane_mr drain
PROOF_LP_JOBS ?= 6
prove_lp = python3 tests/proofs_lp/prove_lp.py --original $(ECO2_SRC)/rtl --derivative $(LP_SRC)/rtl \
  --out $(PROOFS_LP) --jobs $(PROOF_LP_JOBS)

.PHONY: prove-lp $(addprefix prove-lp-,$(PROOF_LP_UNITS))

# Prove each changed unit of the derivative equal to release 1.1.1's at its outputs, the
# drain equal to its own copy that sees read data only with bk_rvalid, and see each proof
# fail on its planted wrong enables. Every run takes one solver thread, and PROOF_LP_JOBS
# of them run at once.
prove-lp: $(ECO2_SRC)/patched $(LP_SRC)/patched
	@$(prove_lp)

$(addprefix prove-lp-,$(PROOF_LP_UNITS)): prove-lp-%: $(ECO2_SRC)/patched $(LP_SRC)/patched
	@$(prove_lp) $*
