# Release 2.0 mutant survivors

R20_MUTANT_PROOF_DIR := $(R20_DIR)/mutant_proofs

# Survivors of the release 2.0 draws at both levels, each proved invisible at the outputs of its scope
R20_MUTANT_PROOFS := r20_buffer_upper_read r20_counter_high_carry r20_transcode_step_reset r20_builder_stamp_done_reset \
	r20_builder_exchange_accept \
	r20_chien_root_reset_pair r20_header_second_falling

# Copies close to those survivors that must differ
R20_MUTANT_VARIANTS := r20_header_first_falling r20_buffer_lower_unread r20_transcode_active_reset \
	r20_chien_idle_take_pair

.PHONY: r20-mutant-proofs test-r20-mutant-proofs

R20_INVERT_SECOND_GATE := -e '/u_second_gate (/,/);/s/\.clk       (clk),/.clk       (~clk),/'

# Stage in $(1) the header beside a copy whose second gate takes the inverted clock ($(2) = inverted) or the
# plain one ($(2) = plain), with the gate cell's latch
define stage_falling_capture
	@command -v sby >/dev/null && command -v yices-smt2 >/dev/null || { echo "SymbiYosys and Yices are needed"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp formal/r20_survivors/header_falling_pair.sv formal/r20_survivors/header_falling.sby \
		formal/sram_gating/ICGx1_ASAP7_75t_R.sv $(R20_SOURCE_DIR)/rtl/common/clock_gate.sv \
		$(R20_SOURCE_DIR)/rtl/lane/fc_header.sv $(1)/
	@sed -e 's/\<fc_header\>/fc_header_falling/' $(if $(filter inverted,$(2)),$(R20_INVERT_SECOND_GATE)) \
		$(R20_SOURCE_DIR)/rtl/lane/fc_header.sv > $(1)/fc_header_falling.sv
	@changed=$$(diff $(1)/fc_header.sv $(1)/fc_header_falling.sv | grep -c '^>'); \
	expected=$(if $(filter inverted,$(2)),2,1); \
	[ $$changed = $$expected ] || { echo "The falling copy changes $$changed lines of fc_header.sv, not $$expected"; exit 1; }
endef

# Run the staged proof in $(1), which must end as $(2) (PASS or FAIL)
define run_falling_capture
	@start=$$(date +%s); \
	( cd $(1) && sby -f header_falling.sby > sby.log 2>&1 ); \
	seconds=$$(( $$(date +%s) - start )); \
	status=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(1)/sby.log); \
	failed=$$(grep -m 1 -o "failed assertion .*" $(1)/sby.log | sed 's/.* at //'); \
	if [ "$$status" != "$(2)" ]; then \
		tail -n 20 $(1)/sby.log; \
		echo "header_falling: ended as $${status:-no verdict}, not $(2), in $$seconds s (see $(1)/sby.log)"; \
		exit 1; \
	elif [ "$(2)" = PASS ]; then \
		echo "header_falling: the inverted gate's fields equal the RTL's while the clock is high and the loaded value while it is low, by k-induction, $$seconds s"; \
	else \
		echo "header_falling: fails as it must, at $$failed, $$seconds s"; \
	fi
endef

# The zero-delay proofs, then the inverted clock of survivor 13 taken edge by edge (70 to 80 s)
r20-mutant-proofs: $(R20_SOURCES_DONE)
	scripts/mutant_proof --out $(R20_MUTANT_PROOF_DIR) --r20-sources $(R20_SOURCE_DIR) $(R20_MUTANT_PROOFS)
	@echo "Survivor 13 edge by edge in $(R20_MUTANT_PROOF_DIR)/header_falling"
	$(call stage_falling_capture,$(R20_MUTANT_PROOF_DIR)/header_falling,inverted)
	$(call run_falling_capture,$(R20_MUTANT_PROOF_DIR)/header_falling,PASS)

# The variants, which every proof must find different, a wrapper whose read gate takes the write enable,
# which the script must refuse, survivor 13's proof told of too few readers, which must stop, and the
# edge-by-edge proof on a copy whose second gate keeps the plain clock, which must fail (about 55 s)
test-r20-mutant-proofs: $(R20_SOURCES_DONE)
	scripts/mutant_proof --out $(R20_MUTANT_PROOF_DIR) --r20-sources $(R20_SOURCE_DIR) $(R20_MUTANT_VARIANTS)
	@echo "A register file wrapper with its read gate on the write enable"
	@mkdir -p $(R20_MUTANT_PROOF_DIR)
	@if scripts/mutant_proof --out $(R20_MUTANT_PROOF_DIR) --r20-sources $(R20_SOURCE_DIR) r20_buffer_swapped_gate \
		> $(R20_MUTANT_PROOF_DIR)/swapped_gate.log 2>&1; then \
		cat $(R20_MUTANT_PROOF_DIR)/swapped_gate.log; echo "The swapped gate was taken off the macro"; exit 1; \
	fi
	@grep "is not the gate's enable" $(R20_MUTANT_PROOF_DIR)/swapped_gate.log || \
		{ cat $(R20_MUTANT_PROOF_DIR)/swapped_gate.log; echo "The script stopped for another reason"; exit 1; }
	@echo "Survivor 13's lane proof with the builder left out of the fields' readers"
	@if scripts/mutant_proof --out $(R20_MUTANT_PROOF_DIR) --r20-sources $(R20_SOURCE_DIR) r20_header_readers_narrow; then \
		echo "The proof passed with a reader outside the files named"; exit 1; \
	fi
	@grep "ERROR: Assertion failed: selection is not empty" $(R20_MUTANT_PROOF_DIR)/r20_header_readers_narrow/miter.log || \
		{ echo "The proof stopped for another reason"; exit 1; }
	@echo "Edge by edge on the plain clock in $(R20_MUTANT_PROOF_DIR)/header_plain"
	$(call stage_falling_capture,$(R20_MUTANT_PROOF_DIR)/header_plain,plain)
	$(call run_falling_capture,$(R20_MUTANT_PROOF_DIR)/header_plain,FAIL)

# ----------------------------------------------------------------------------------------------------------------
# The record builder and FIFO bench of the repair, which reaches the third held record that the lane cases never
# fill, and so answers the lane draw's survivor 1 (the FIFO slot offset's high bit stuck at 0), and the top
# draw's survivor 90 (the CRC slots' flags cleared on every cycle out of reset)
R20_BUILDER_BENCH_DIR := $(R20_DIR)/builder_bench
R20_BUILDER_BENCH_TESTS := pairs lone stall
R20_BUILDER_BENCH_FILES = $(shell cat tests/unit/lane_back/rec_builder_r20.f)

# Build the bench in $(1) from the files $(2) and run every test, each of which must end in BENCH PASS ($(3) = pass)
# or one of which must end in BENCH FAIL or a failed assertion ($(3) = fail)
define run_builder_bench
	@rm -rf $(1) && mkdir -p $(1)
	@verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rec_builder_r20_tb \
		--Mdir $(1)/obj $(2) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "The builder bench did not build"; exit 1; }
	@failed=0; for test in $(R20_BUILDER_BENCH_TESTS); do \
		$(1)/obj/Vrec_builder_r20_tb +test=$$test +seed=1 > $(1)/$$test.log 2>&1; \
		verdict=$$(grep -m 1 -o "BENCH [A-Z]*\|Assertion failed" $(1)/$$test.log); \
		echo "  $$test: $${verdict:-no verdict}"; \
		case "$$verdict" in "BENCH PASS") ;; "BENCH FAIL"|"Assertion failed") failed=$$((failed + 1)) ;; \
			*) echo "The builder bench test $$test ended without a verdict ($(1)/$$test.log)"; exit 1 ;; esac; \
	done; \
	if [ "$(3)" = pass ] && [ $$failed != 0 ]; then echo "The builder bench failed $$failed tests"; exit 1; fi; \
	if [ "$(3)" = fail ] && [ $$failed = 0 ]; then echo "The builder bench passed the broken copy"; exit 1; fi
endef

.PHONY: r20-builder-bench test-r20-builder-bench

r20-builder-bench: $(R20_SOURCES_DONE)
	@echo "Record builder and FIFO bench on $(R20_SOURCE_DIR)"
	$(call run_builder_bench,$(R20_BUILDER_BENCH_DIR)/release,$(R20_BUILDER_BENCH_FILES),pass)

# The same bench on a copy with survivor 1's fault, which it must catch
test-r20-builder-bench: $(R20_SOURCES_DONE)
	@echo "Record builder and FIFO bench on a copy with the FIFO slot offset's high bit stuck at 0"
	@mkdir -p $(R20_BUILDER_BENCH_DIR)
	@sed 's/{write_record + {2.d0, word_record}, word_index}/{write_record + {3'"'"'d0, word_record[0]}, word_index}/' \
		$(R20_SOURCE_DIR)/rtl/lane/rec_fifo.sv > $(R20_BUILDER_BENCH_DIR)/rec_fifo_slot_bit.sv
	@! cmp -s $(R20_SOURCE_DIR)/rtl/lane/rec_fifo.sv $(R20_BUILDER_BENCH_DIR)/rec_fifo_slot_bit.sv || \
		{ echo "The slot offset was not found in rec_fifo.sv"; exit 1; }
	$(call run_builder_bench,$(R20_BUILDER_BENCH_DIR)/slot_bit,$(subst $(R20_SOURCE_DIR)/rtl/lane/rec_fifo.sv,$(R20_BUILDER_BENCH_DIR)/rec_fifo_slot_bit.sv,$(R20_BUILDER_BENCH_FILES)),fail)
	@echo "Record builder and FIFO bench on a copy whose CRC slot flags take the reset branch out of reset"
	@awk '/if \(!rst_n\) begin/ { held = $$0; getline; if ($$0 ~ /checked\[s\] <= 1.b0;/) { sub(/!rst_n/, "rst_n", held) } print held; print; next } { print }' \
		$(R20_SOURCE_DIR)/rtl/lane/rec_builder.sv > $(R20_BUILDER_BENCH_DIR)/rec_builder_checked_reset.sv
	@[ $$(diff $(R20_SOURCE_DIR)/rtl/lane/rec_builder.sv $(R20_BUILDER_BENCH_DIR)/rec_builder_checked_reset.sv | grep -c '^>') = 1 ] || \
		{ echo "The CRC slot flags' reset was not found once in rec_builder.sv"; exit 1; }
	$(call run_builder_bench,$(R20_BUILDER_BENCH_DIR)/checked_reset,$(subst $(R20_SOURCE_DIR)/rtl/lane/rec_builder.sv,$(R20_BUILDER_BENCH_DIR)/rec_builder_checked_reset.sv,$(R20_BUILDER_BENCH_FILES)),fail)
