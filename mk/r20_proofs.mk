# Release 2.0 RTL proofs against release 1.2

R20_PROOF_DIR := $(R20_DIR)/proofs
R20_RTL_PROOF := formal/r20_equiv/rtl_proof

.PHONY: r20-rtl-proof test-r20-rtl-proof

# Both levels, register by register, with every clock gate as its registers' load enable
r20-rtl-proof: $(R12_SOURCES_DONE) $(R20_SOURCES_DONE)
	@$(R20_RTL_PROOF) lane --reference $(R12_SOURCE_DIR) --candidate $(R20_SOURCE_DIR) --work $(R20_PROOF_DIR)/rtl_lane
	@$(R20_RTL_PROOF) top --reference $(R12_SOURCE_DIR) --candidate $(R20_SOURCE_DIR) --work $(R20_PROOF_DIR)/rtl_top

# Copies of release 2.0 with one term taken out of one gate's enable, each of which must fail and name its registers
test-r20-rtl-proof: $(R12_SOURCES_DONE) $(R20_SOURCES_DONE)
	@formal/r20_equiv/failure_tests --reference $(R12_SOURCE_DIR) --candidate $(R20_SOURCE_DIR) --work $(R20_PROOF_DIR)/failures
