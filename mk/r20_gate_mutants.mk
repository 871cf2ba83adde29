# Release 2.0 clock gate enables stuck at 1 and at 0

R20_GATE_MUTANTS_DIR = $(R20_DIR)/gate_mutants
R20_GATE_THREADS ?= 6
R20_GATE_PROOF_JOBS ?= 2

.PHONY: r20-gate-proofs r20-gate-mutants test-r20-gate-mutants

# Gates held open whose registers would take their own value, or whose extra loads reach no output. Each proof
# is about a gate of the clock-gating step and names the registers of its units, so it takes the copy with the
# gating patches alone.
r20-gate-proofs: $(R20_GATING_SOURCES_DONE)
	scripts/r20_gate_proofs --source $(R20_GATING_SOURCE_DIR) --jobs $(R20_GATE_PROOF_JOBS) --out $(R20_GATE_MUTANTS_DIR)/proofs

# Every gate that release 2.0 adds, in a copy of its own tied to 1 and then to 0, on the level's benches
r20-gate-mutants: $(R20_SOURCES_DONE) $(R12_SOURCES_DONE) r20-gate-proofs
	scripts/r20_gate_mutants --source $(R20_SOURCE_DIR) --out $(R20_GATE_MUTANTS_DIR)/ties --jobs $(R20_GATE_THREADS)

# The proofs on copies where they must fail, and the tie check on a survivor with no answer, a copy that fails
# its own added bench and a missing copy
test-r20-gate-mutants: $(R20_SOURCES_DONE) $(R20_GATING_SOURCES_DONE) $(R12_SOURCES_DONE)
	scripts/r20_gate_proofs --source $(R20_GATING_SOURCE_DIR) --broken --jobs $(R20_GATE_PROOF_JOBS) \
		--out $(R20_GATE_MUTANTS_DIR)/proofs_broken
	python3 tests/checks/r20_gate_mutants_test.py --out $(R20_GATE_MUTANTS_DIR)/tests
