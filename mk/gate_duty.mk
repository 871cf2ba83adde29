# Clock gate duty on a level's workload

GATE_DUTY_LEVEL ?= lane
GATE_DUTY_SOURCES ?= $(R20_SOURCE_DIR)
GATE_DUTY_DIR ?= build/gate_duty
GATE_DUTY_TEST_DIR ?= build/gate_duty/tests

# The release 2.0 copy is built first when it is the one measured
GATE_DUTY_NEEDS := $(if $(filter $(R20_SOURCE_DIR),$(GATE_DUTY_SOURCES)),$(R20_SOURCES_DONE))

.PHONY: gate-duty test-gate-duty

# Each clock gate's enable duty: make gate-duty GATE_DUTY_LEVEL=lane|top [GATE_DUTY_SOURCES=build/r12/src]
gate-duty: $(GATE_DUTY_NEEDS)
	scripts/gate_duty --level $(GATE_DUTY_LEVEL) --source-root $(GATE_DUTY_SOURCES) \
		--out $(GATE_DUTY_DIR)/$(GATE_DUTY_LEVEL)

# The probe on release 1.2's lane, with one gate held open and one held shut
test-gate-duty: $(CASES_RELEASED_DONE) $(R12_SOURCES_DONE)
	python3 tests/checks/gate_duty_test.py --source-root $(R12_SOURCE_DIR) --out $(GATE_DUTY_TEST_DIR)
