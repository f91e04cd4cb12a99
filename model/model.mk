# ----------------------------------------------------------------------------
# model.mk: reference model checks and Murphi protocol models
# ----------------------------------------------------------------------------

MODEL_SOURCE   := model/murphi
MODEL_BUILD    := build/model
MODEL_THREADS  := 4
MODELS         := slot bank
MODEL_VENV     := build/model_venv
MODEL_PYTHON   := $(MODEL_VENV)/bin/python
MODEL_PACKAGES := numpy==2.4.6 lz4==4.4.5 bitshuffle==0.5.2

.PHONY: model model-check cases
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# ============================================================================
# Murphi models, outside CI
# ============================================================================

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error, and the summary line is checked
# as well so that a truncated run cannot pass.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$< > $@.run || { tail -n 60 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	grep "states," $@

# ============================================================================
# Python model and test cases
# ============================================================================

$(MODEL_VENV)/installed:
	python3 -m venv $(MODEL_VENV)
	$(MODEL_PYTHON) -m pip install --quiet $(MODEL_PACKAGES)
	touch $@

model-check: $(MODEL_VENV)/installed
	$(MODEL_PYTHON) model/check_model.py
	$(MODEL_PYTHON) model/check_mapping.py

# Case files are committed, and the lz4 version is pinned because the
# compressed packets depend on it.
cases: $(MODEL_VENV)/installed
	$(MODEL_PYTHON) tests/cases/generate.py
	$(MODEL_PYTHON) tests/cases/generate_bench.py
