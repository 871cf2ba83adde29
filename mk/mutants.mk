# Mutant proofs

MUTANT_PROOF_DIR := build/mutant_proofs

# Mutants of the sign-off's draw that no port shows, each proved equal to the RTL, and the event counter
# checked against a plain adder from every count
MUTANT_PROOFS := buffer_upper_read correct_waiting_gate counter_high_carry transcode_emit_pair chien_root_reset_pair

# The first attempts at mutants 100 and 107 on the plain miter, which found no answer within their time limit
MUTANT_PROOFS_OPEN := transcode_emit chien_root_reset

.PHONY: mutant-proofs mutant-proofs-open test-mutant-proofs

mutant-proofs:
	scripts/mutant_proof --out $(MUTANT_PROOF_DIR) $(MUTANT_PROOFS)

mutant-proofs-open:
	scripts/mutant_proof --out $(MUTANT_PROOF_DIR) $(MUTANT_PROOFS_OPEN)

# A mutant that the lane bench catches, which the script must find different with the miter and with the
# harness under both engines
test-mutant-proofs:
	scripts/mutant_proof --out $(MUTANT_PROOF_DIR) lock_outstanding lock_outstanding_pair lock_outstanding_pair_pdr
