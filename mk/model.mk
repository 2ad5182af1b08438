MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_PYTHON ?= python3
MODEL_SCRATCH ?= $(MODEL_ROOT)/build/model

.PHONY: cases model-check model-selftest

cases:
	$(MODEL_PYTHON) $(MODEL_ROOT)/model/gen_cases.py --out $(MODEL_ROOT)/tests/cases

# the committed cases must be exactly what the generator writes today;
# tests/cases/kf comes from model/gen_kf_vectors.py, tests/cases/feeder_choice
# and tests/cases/mutants are written by hand, and tests/cases/antenna holds the
# antenna check's layout generator, so these are left out
model-check:
	rm -rf $(MODEL_SCRATCH)/cases
	mkdir -p $(MODEL_SCRATCH)/cases
	$(MODEL_PYTHON) $(MODEL_ROOT)/model/gen_cases.py --out $(MODEL_SCRATCH)/cases
	diff -r -x README.rst -x kf -x feeder_choice -x mutants -x antenna $(MODEL_ROOT)/tests/cases $(MODEL_SCRATCH)/cases

model-selftest:
	$(MODEL_PYTHON) $(MODEL_ROOT)/model/check_model.py
