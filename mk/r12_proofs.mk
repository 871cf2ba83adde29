# Release 1.2 proofs

R12_PROOF_DIR := $(R12_DIR)/proofs
R12_WRAPPERS := sram_2p_128x64 sram_2p_64x64 sram_1p_256x128

.PHONY: r12-wrapper-proofs test-r12-wrapper-proofs

# Stage in $(1) the harnesses, the macro models, the released wrappers under new names and the patched ones
define stage_wrapper_proofs
	@command -v sby >/dev/null && command -v yices-smt2 >/dev/null || { echo "SymbiYosys and Yices are needed"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp formal/sram_gating/*.sv formal/sram_gating/wrapper.sby sim/macros/*.v $(R12_SOURCE_DIR)/rtl/common/clock_gate.sv $(1)/
	@for wrapper in $(R12_WRAPPERS); do \
		sed "s/\<$$wrapper\>/$${wrapper}_ungated/" rtl/common/$$wrapper.sv > $(1)/$${wrapper}_ungated.sv; \
		grep -q "^module $${wrapper}_ungated " $(1)/$${wrapper}_ungated.sv || { echo "No module $$wrapper in rtl/common"; exit 1; }; \
		cp $(R12_SOURCE_DIR)/rtl/common/$$wrapper.sv $(1)/; \
	done
endef

# Run the proof of every wrapper in $(1), each of which must end as $(2) (PASS or FAIL)
define run_wrapper_proofs
	@for wrapper in $(R12_WRAPPERS); do \
		start=$$(date +%s); \
		( cd $(1) && sby -f wrapper.sby $$wrapper > $$wrapper.log 2>&1 ); \
		seconds=$$(( $$(date +%s) - start )); \
		status=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(1)/$$wrapper.log); \
		failed=$$(grep -m 1 -o "failed assertion .*" $(1)/$$wrapper.log | sed 's/.* at //'); \
		if [ "$$status" != "$(2)" ]; then \
			tail -n 20 $(1)/$$wrapper.log; \
			echo "$$wrapper: ended as $${status:-no verdict}, not $(2), in $$seconds s (see $(1)/$$wrapper.log)"; \
			exit 1; \
		elif [ "$(2)" = PASS ]; then \
			echo "$$wrapper: gated equal to ungated by k-induction, $$seconds s"; \
		else \
			echo "$$wrapper: fails as it must, at $$failed, $$seconds s"; \
		fi; \
	done
endef

# Every wrapper, gated against ungated with its macro's model, from any equal start
r12-wrapper-proofs: $(R12_SOURCES_DONE)
	@echo "Wrapper proofs in $(R12_PROOF_DIR)/gated"
	$(call stage_wrapper_proofs,$(R12_PROOF_DIR)/gated)
	$(call run_wrapper_proofs,$(R12_PROOF_DIR)/gated,PASS)

# The same proofs with each gate on the wrong enable: the register files' read and write enables
# exchanged, and the tracker SRAM's gate on write_enable instead of chip_enable. Every one must fail.
test-r12-wrapper-proofs: $(R12_SOURCES_DONE)
	@echo "Wrapper proofs on swapped enables in $(R12_PROOF_DIR)/swapped"
	$(call stage_wrapper_proofs,$(R12_PROOF_DIR)/swapped)
	@cd $(R12_PROOF_DIR)/swapped && \
	for wrapper in sram_2p_128x64 sram_2p_64x64; do \
		sed -i -e '/u_write_gate/,/);/s/\.enable    (write_enable)/.enable    (read_enable)/' \
			-e '/u_read_gate/,/);/s/\.enable    (read_enable)/.enable    (write_enable)/' $$wrapper.sv; \
	done && \
	sed -i '/u_clock_gate/,/);/s/\.enable    (chip_enable)/.enable    (write_enable)/' sram_1p_256x128.sv && \
	for wrapper in $(R12_WRAPPERS); do \
		changed=$$(diff $(CURDIR)/$(R12_SOURCE_DIR)/rtl/common/$$wrapper.sv $$wrapper.sv | grep -c '^>'); \
		expected=2; [ $$wrapper = sram_1p_256x128 ] && expected=1; \
		[ $$changed -eq $$expected ] || { echo "$$wrapper: $$changed gate lines swapped, not $$expected"; exit 1; }; \
		echo "$$wrapper: gate enables swapped"; \
	done
	$(call run_wrapper_proofs,$(R12_PROOF_DIR)/swapped,FAIL)

# The seed-3 lane survivor (~waiting_valid stuck at 1 in rs_correct's load_incoming) changes the lane only when a
# list arrives at a codeword's last read while another list waits. Two proofs show that this never happens: the
# decoder delivers every list a fixed time after its codeword's last write, and with lists on that timing the
# correction never takes one while another waits.
R12_SEED3_DIR := $(R12_PROOF_DIR)/seed3
R12_SEED3_PROOFS := decoder correction

.PHONY: mutant-proof-seed3 test-mutant-proof-seed3

# Stage in $(1) the patched lane with its clock gates as load enables, its macro models and the harnesses
define stage_seed3_proof
	@command -v sby >/dev/null && command -v yices-smt2 >/dev/null || { echo "SymbiYosys and Yices are needed"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp $(R12_SOURCE_DIR)/rtl/lane/*.sv $(R12_SOURCE_DIR)/rtl/common/clock_gate.sv $(R12_SOURCE_DIR)/rtl/common/sram_2p_*.sv \
		sim/macros/fakeregfile_*.v formal/sram_gating/ICGx1_ASAP7_75t_R.sv formal/mutant_seed3/*.sv formal/mutant_seed3/lists.sby $(1)/
	@formal/mutant_seed3/proof_copy.py $$(for file in $(R12_SOURCE_DIR)/rtl/lane/*.sv; do echo $(1)/$$(basename $$file); done) | grep -v " 0 clock gates as load enables, 0 assertions"
endef

# Run both proofs in $(1); with $(2) = PASS each must pass, and with $(2) = open neither may
define run_seed3_proofs
	@for proof in $(R12_SEED3_PROOFS); do \
		start=$$(date +%s); \
		( cd $(1) && sby -f lists.sby $$proof > $$proof.log 2>&1 ); \
		seconds=$$(( $$(date +%s) - start )); \
		status=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(1)/$$proof.log); \
		failed=$$(grep -m 1 -o "failed assertion .*" $(1)/$$proof.log | sed 's/.* at //'); \
		if [ "$(2)" = PASS ] && [ "$$status" = PASS ]; then \
			echo "$$proof: every assertion holds by k-induction, $$seconds s"; \
		elif [ "$(2)" = open ] && { [ "$$status" = FAIL ] || [ "$$status" = UNKNOWN ]; }; then \
			echo "$$proof: not proved, as it must not be ($$status at $${failed:-?}), $$seconds s"; \
		else \
			tail -n 20 $(1)/$$proof.log; \
			echo "$$proof: ended as $${status:-no verdict} in $$seconds s (see $(1)/$$proof.log)"; \
			exit 1; \
		fi; \
	done
endef

mutant-proof-seed3: $(R12_SOURCES_DONE)
	@echo "Seed-3 survivor proofs in $(R12_SEED3_DIR)/lists"
	$(call stage_seed3_proof,$(R12_SEED3_DIR)/lists)
	$(call run_seed3_proofs,$(R12_SEED3_DIR)/lists,PASS)
	@echo "mutant-proof-seed3: no list arrives at a last read while another waits, so the survivor equals the RTL"

# Lists 200 cycles earlier than the decoder gives them, which lets a third list arrive while two are held: the
# decoder's proof must find the timing wrong, and the correction's must not close
test-mutant-proof-seed3: $(R12_SOURCES_DONE)
	@echo "Seed-3 survivor proofs on early lists in $(R12_SEED3_DIR)/early"
	$(call stage_seed3_proof,$(R12_SEED3_DIR)/early)
	@grep -q "LIST_AGE = SYNDROME_LATENCY + kes_latency(15) + CHIEN_LATENCY;" $(R12_SEED3_DIR)/early/list_timing.sv || { echo "No list latency in list_timing.sv"; exit 1; }
	@sed -i 's/LIST_AGE = SYNDROME_LATENCY + kes_latency(15) + CHIEN_LATENCY;/LIST_AGE = SYNDROME_LATENCY + kes_latency(15) + CHIEN_LATENCY - 200;/' $(R12_SEED3_DIR)/early/list_timing.sv
	$(call run_seed3_proofs,$(R12_SEED3_DIR)/early,open)
