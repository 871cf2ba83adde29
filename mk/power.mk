# Workload power by part

POWER_TEST_DIR ?= build/power/tests

.PHONY: power-parts test-power-parts

# One sign-off run's power split into SRAMs, lanes and logic: make power-parts POWER_RUN=DIR POWER_LEVEL=lane|top
power-parts:
	@test -n "$(POWER_RUN)" -a -n "$(POWER_LEVEL)" || { echo "power-parts needs POWER_RUN=DIR and POWER_LEVEL=lane|top"; exit 2; }
	scripts/power_parts $(POWER_RUN) --level $(POWER_LEVEL)

# The split on small good and broken runs
test-power-parts:
	python3 tests/checks/power_parts_test.py --out $(POWER_TEST_DIR)
