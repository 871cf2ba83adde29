# Mutant proofs

MUTANT_PROOF_DIR := build/mutant_proofs

# Mutants of the sign-off's draw that no port shows, each proved equal to the RTL, and the event counter
# checked against a plain adder from every count
MUTANT_PROOFS := buffer_upper_read correct_waiting_gate counter_high_carry

# Proofs that found no answer within their time limit so far
MUTANT_PROOFS_OPEN := transcode_emit chien_root_reset

.PHONY: mutant-proofs mutant-proofs-open test-mutant-proofs

mutant-proofs:
	scripts/mutant_proof --out $(MUTANT_PROOF_DIR) $(MUTANT_PROOFS)

mutant-proofs-open:
	scripts/mutant_proof --out $(MUTANT_PROOF_DIR) $(MUTANT_PROOFS_OPEN)

# A mutant that the lane bench catches, which the script must find different
test-mutant-proofs:
	scripts/mutant_proof --out $(MUTANT_PROOF_DIR) lock_outstanding
