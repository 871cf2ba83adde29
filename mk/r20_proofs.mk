# Release 2.0 RTL proofs against release 1.2

R20_PROOF_DIR := $(R20_DIR)/proofs
R20_RTL_PROOF := formal/r20_equiv/rtl_proof

# The proofs are about the clock-gating step, so they take a copy with the gating patches alone. The repair
# patches change function and are checked by the benches instead.
R20_GATING_SOURCE_DIR := $(R20_DIR)/src_gating
R20_GATING_SOURCES_DONE := $(R20_DIR)/src_gating.done

$(R20_GATING_SOURCES_DONE): $(call content_stamp,r20_gating_sources,$(R11_COPIED) $(R12_PATCHES) $(R20_GATING_PATCHES),$(R12_PATCHES) $(R20_GATING_PATCHES))
	@echo "Copy of the RTL with release 2.0's clock gates alone in $(R20_GATING_SOURCE_DIR)"
	@rm -rf $(R20_GATING_SOURCE_DIR) $@
	@mkdir -p $(R20_GATING_SOURCE_DIR)
	@cp -r --parents $(R11_COPIED) $(R20_GATING_SOURCE_DIR)/
	@for patch in $(R12_PATCHES) $(R20_GATING_PATCHES); do \
		echo "  $$patch"; \
		patch -p1 --no-backup-if-mismatch --forward --quiet -d $(R20_GATING_SOURCE_DIR) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: r20-rtl-proof test-r20-rtl-proof

# Both levels, register by register, with every clock gate as its registers' load enable
r20-rtl-proof: $(R12_SOURCES_DONE) $(R20_GATING_SOURCES_DONE)
	@$(R20_RTL_PROOF) lane --reference $(R12_SOURCE_DIR) --candidate $(R20_GATING_SOURCE_DIR) --work $(R20_PROOF_DIR)/rtl_lane
	@$(R20_RTL_PROOF) top --reference $(R12_SOURCE_DIR) --candidate $(R20_GATING_SOURCE_DIR) --work $(R20_PROOF_DIR)/rtl_top

# Copies of release 2.0 with one term taken out of one gate's enable, each of which must fail and name its registers
test-r20-rtl-proof: $(R12_SOURCES_DONE) $(R20_GATING_SOURCES_DONE)
	@formal/r20_equiv/failure_tests --reference $(R12_SOURCE_DIR) --candidate $(R20_GATING_SOURCE_DIR) --work $(R20_PROOF_DIR)/failures
