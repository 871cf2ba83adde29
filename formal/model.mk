# Murphi models

MODEL_DIR := build/formal
MODEL_NAMES := exchange merge_tracker
MODEL_THREADS := 4

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# Generate, compile and run one verifier. It exits nonzero on an error or an unreached cover,
# and its summary must also say that no error was found.
$(MODEL_NAMES:%=model-%): model-%: formal/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating $*"
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	$(CC) -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@echo "model: checking $*"
	@$(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 60 $(MODEL_DIR)/$*.log; echo "model: $* FAILED"; exit 1; }
	@grep -q "No error found" $(MODEL_DIR)/$*.log || { tail -n 60 $(MODEL_DIR)/$*.log; echo "model: $* FAILED"; exit 1; }
	@grep -E "cover|states," $(MODEL_DIR)/$*.log | sort -u
	@echo "model: $* passed"

# Bench cases in the reading of releases 1.0 to 1.2

CASES_RELEASED_DIR := build/cases_released
CASES_RELEASED_DONE := $(CASES_RELEASED_DIR)/.done

.PHONY: cases-released

cases-released: $(CASES_RELEASED_DONE)

# Write the released expectations, then take every input from tests/cases after checking that the
# generator wrote the same file, so that a bench run with +cases=$(CASES_RELEASED_DIR) sees the
# committed inputs.
$(CASES_RELEASED_DONE): model/gen_cases.py $(wildcard model/betio/*.py) $(wildcard tests/cases/*/phy*.hex)
	@echo "cases-released: writing the expectations of releases 1.0 to 1.2 into $(CASES_RELEASED_DIR)"
	@rm -rf $(CASES_RELEASED_DIR)
	python3 model/gen_cases.py --released --out $(CASES_RELEASED_DIR)
	@cd $(CASES_RELEASED_DIR) && for copy in */phy*.hex */verdicts.hex; do \
		test -f $(CURDIR)/tests/cases/$$copy || { echo "cases-released: tests/cases/$$copy is missing"; exit 1; }; \
		cmp -s $(CURDIR)/tests/cases/$$copy $$copy || { echo "cases-released: $$copy differs from tests/cases"; exit 1; }; \
		cp $(CURDIR)/tests/cases/$$copy $$copy; \
	done
	@touch $@
	@echo "cases-released: $$(ls $(CASES_RELEASED_DIR) | wc -l) cases, inputs as in tests/cases"
