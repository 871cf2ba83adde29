# Measured saving of the release 2.0 clock gates

R20_SAVINGS_DIR ?= build/r20/savings
R20_SAVINGS_TEST_DIR ?= $(R20_SAVINGS_DIR)/tests

.PHONY: r20-gate-savings test-r20-gate-savings

# Each new gate against release 1.2 on the same workload, lane then top, with each level's table kept
r20-gate-savings:
	@mkdir -p $(R20_SAVINGS_DIR)
	@for level in lane:$(R12_LANE_SIGNOFF_DIR):$(R20_LANE_SIGNOFF_DIR) top:$(R12_CAP_SIGNOFF_DIR):$(R20_CAP_SIGNOFF_DIR); do \
		set -- $$(echo $$level | tr : ' '); \
		scripts/gate_savings $$2 $$3 --level $$1 > $(R20_SAVINGS_DIR)/$$1.txt; status=$$?; \
		cat $(R20_SAVINGS_DIR)/$$1.txt; test $$status -eq 0 || exit 1; \
	done

# The script on small runs, good and broken
test-r20-gate-savings:
	python3 tests/checks/gate_savings_test.py --out $(R20_SAVINGS_TEST_DIR)
