# ----------------------------------------------------------------------------
# model.mk: reference model checks and Murphi protocol models
# ----------------------------------------------------------------------------

MODEL_SOURCE   := model/murphi
MODEL_BUILD    := build/model
MODEL_THREADS  := 4
MODELS         := slot bank
MODEL_CHECKER  := rumur
MODEL_CC       := gcc
MODEL_CFLAGS   := -O2 -mcx16
MODEL_VENV     := build/model_venv
MODEL_PYTHON   := $(MODEL_VENV)/bin/python
MODEL_PACKAGES := numpy==2.4.6 lz4==4.4.5 bitshuffle==0.5.2
MODEL_STAMPS   := $(MODEL_BUILD)/stamps

.PHONY: model model-check cases

# ============================================================================
# Murphi models, outside CI
# ============================================================================

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

# The verifier exits non-zero on an error, and the summary line is checked
# as well so that a truncated run cannot pass.
define model_rules
$(MODEL_STAMPS)/$(1).c: FORCE
	$$(call stamp,$(MODEL_SOURCE)/$(1).m,MODEL_THREADS,MODEL_CHECKER)

$(MODEL_BUILD)/$(1).c: $(MODEL_STAMPS)/$(1).c
	$(MODEL_CHECKER) --threads $(MODEL_THREADS) --output $$@ $(MODEL_SOURCE)/$(1).m

$(MODEL_STAMPS)/$(1).verifier: FORCE | $(MODEL_BUILD)/$(1).c
	$$(call stamp,$(MODEL_BUILD)/$(1).c,MODEL_CFLAGS,MODEL_CC)

$(MODEL_BUILD)/$(1).verifier: $(MODEL_STAMPS)/$(1).verifier
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $(MODEL_BUILD)/$(1).c -lpthread

$(MODEL_STAMPS)/$(1).log: FORCE | $(MODEL_BUILD)/$(1).verifier
	$$(call stamp,$(MODEL_BUILD)/$(1).verifier)

$(MODEL_BUILD)/$(1).log: $(MODEL_STAMPS)/$(1).log
	$(MODEL_BUILD)/$(1).verifier > $$@.run || { tail -n 60 $$@.run; exit 1; }
	grep -q "No error found" $$@.run
	mv $$@.run $$@
	grep "states," $$@
endef
$(foreach model,$(MODELS),$(eval $(call model_rules,$(model))))

# ============================================================================
# Python model and test cases
# ============================================================================

$(MODEL_STAMPS)/venv: FORCE
	$(call stamp,,MODEL_PACKAGES)

$(MODEL_VENV)/installed: $(MODEL_STAMPS)/venv
	python3 -m venv $(MODEL_VENV)
	$(MODEL_PYTHON) -m pip install --quiet $(MODEL_PACKAGES)
	touch $@

model-check: $(MODEL_VENV)/installed
	$(MODEL_PYTHON) model/check_model.py
	$(MODEL_PYTHON) model/check_mapping.py

# Case files are committed, and the lz4 version is pinned because the
# compressed packets depend on it. They are written again only when a
# generator, the model or a package changes.
cases: $(MODEL_BUILD)/cases.done

$(MODEL_STAMPS)/cases: FORCE
	$(call stamp,tests/cases/generate.py tests/cases/generate_bench.py model/lzd_model.py,MODEL_PACKAGES)

$(MODEL_BUILD)/cases.done: $(MODEL_STAMPS)/cases | $(MODEL_VENV)/installed
	$(MODEL_PYTHON) tests/cases/generate.py
	$(MODEL_PYTHON) tests/cases/generate_bench.py
	touch $@
