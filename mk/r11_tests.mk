# Release 1.1 bench cases on the patched and the released RTL

R11_TESTS_DIR := build/r11/tests
R11_RELEASED_SOURCE_DIR := $(R11_TESTS_DIR)/released_src
R11_BENCH_PATCHES := $(sort $(wildcard eco/r11/*_tb.patch))
R11_RELEASED_COPIED := $(sort $(wildcard rtl/*/*.sv tb/*.sv))

.PHONY: r11-cases r11-cases-released

# Every new case must pass on the patched copy
r11-cases: r11-sources $(CASES_RELEASED_DONE)
	scripts/r11_cases --source-root $(R11_SOURCE_DIR) --expect pass --out $(R11_TESTS_DIR)/patched

# The released RTL with only the bench patches applied, on which every new case must fail
r11-cases-released: $(CASES_RELEASED_DONE)
	@test -n "$(R11_BENCH_PATCHES)" || { echo "No bench patches in eco/r11"; exit 1; }
	@echo "Released RTL with the bench patches in $(R11_RELEASED_SOURCE_DIR)"
	@rm -rf $(R11_RELEASED_SOURCE_DIR)
	@mkdir -p $(R11_RELEASED_SOURCE_DIR)
	@cp -r --parents $(R11_RELEASED_COPIED) $(R11_RELEASED_SOURCE_DIR)/
	@for patch in $(R11_BENCH_PATCHES); do \
		echo "  $$patch"; \
		patch -p1 --no-backup-if-mismatch --forward --quiet -d $(R11_RELEASED_SOURCE_DIR) < $$patch || exit 1; \
	done
	scripts/r11_cases --source-root $(R11_RELEASED_SOURCE_DIR) --expect fail --out $(R11_TESTS_DIR)/released
