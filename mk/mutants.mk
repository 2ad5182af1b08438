# Directed tests for the mutants that survive sign-off's draw: each bench in
# tests/cases/mutants/ must pass on the RTL and fail on each of its mutants.
MUTANT_TESTS_OUT ?= $(BUILD)/mutant_tests

.PHONY: mutant-tests
mutant-tests: ## directed benches that catch the mutants surviving sign-off's draw
	$(PYTHON) scripts/mutant_tests.py --out $(MUTANT_TESTS_OUT)
