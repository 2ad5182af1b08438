# Directed tests for the mutants that survive sign-off's draw: each bench in
# tests/cases/mutants/ must pass on the RTL and fail on each of its mutants.
MUTANT_TESTS_OUT ?= $(BUILD)/mutant_tests
MUTANT_PROOFS_OUT ?= $(BUILD)/mutant_proofs
MUTANT_CASES := tests/cases/mutants

# equivalent mutants of the filter pipe, and one that must be refused
MUTANT_EQUIVALENT := \
  kf_slots/proof/layer_on_clear_slot0 kf_slots/proof/layer_on_clear_slot1 kf_slots/proof/layer_on_clear_slot2 \
  kf_slots/proof/continuing_slot1 kf_slots/proof/continuing_slot2 kf_slots/proof/final_layer \
  kf_direct/record_free_next
MUTANT_REFUSED := kf_slots/proof/first_layer

.PHONY: mutant-tests mutant-proofs
mutant-tests: ## directed benches that catch the mutants surviving sign-off's draw
	$(PYTHON) scripts/mutant_tests.py --out $(MUTANT_TESTS_OUT)

mutant-proofs: ## proofs that the filter pipe's remaining survivors change no port
	@rm -rf $(MUTANT_PROOFS_OUT)
	@mkdir -p $(MUTANT_PROOFS_OUT)
	@status=0; \
	for patch in $(MUTANT_EQUIVALENT); do \
	  if $(MUTANT_CASES)/kf_slots/proof/run_proof.sh $(MUTANT_CASES)/$$patch.patch $(abspath $(MUTANT_PROOFS_OUT)); then \
	    echo "EQUIVALENT $$patch"; else echo "FAIL $$patch is not proved equivalent"; status=1; fi; \
	done; \
	if $(MUTANT_CASES)/kf_scale/proof/run_proof.sh $(abspath $(MUTANT_PROOFS_OUT))/kf_scale; then \
	  echo "EQUIVALENT kf_scale/chi2_amount"; else echo "FAIL kf_scale/chi2_amount is not proved equivalent"; status=1; fi; \
	for patch in $(MUTANT_REFUSED); do \
	  if $(MUTANT_CASES)/kf_slots/proof/run_proof.sh $(MUTANT_CASES)/$$patch.patch $(abspath $(MUTANT_PROOFS_OUT)); then \
	    echo "FAIL $$patch is proved equivalent, but it changes the pipe"; status=1; else echo "REFUSED $$patch"; fi; \
	done; \
	exit $$status
