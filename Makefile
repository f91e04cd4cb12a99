# ============================================================================
# Makefile: build, check and hand-off of the Echinacea-LZD tile
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# The kit's platform files, where the machine does not set them
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LEVELS     := lzd_lane lzd_transposer lzd_tile
PARTITIONS := lzd_lane lzd_transposer

# Build folders of the layout and of synthesis, which every include reads
FLOW_ROOT ?= build/pnr
SYNTH_DIR ?= build/synth
CI_OUT    ?= build/ci

# ============================================================================
# Content stamps
# ============================================================================

# A target that writes files depends on its stamp alone. Every run checks
# the stamp, but it is rewritten only when the content of the inputs or a
# setting changes, so dates never cause a rebuild. A stamp's recipe is
# $(call stamp,FILES,SETTINGS,TOOLS), with settings and tools by variable
# name. A recipe's own text is not stamped.
STAMP = python3 scripts/stamp.py

# The stamp also runs under make -n, so that a dry run shows what would be
# rebuilt
stamp = +@$(STAMP) $@ $(foreach name,$(2),--set '$(name)=$($(name))') \
  $(foreach name,$(3),--tool '$(name)=$($(name))') $(1)

# An SDC with the files that it sources
sdc_inputs = $(1) $(shell sed -n 's/^ *source  *\([^ ;]*\).*/\1/p' $(1) 2>/dev/null)

.PHONY: FORCE
FORCE:

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tests/tests.mk
include scripts/checks.mk

.PHONY: all ci ci-signoff ci-flow ci-equiv ci-early ci-floorplan ci-model place

# Hand-off: every level's GDS, the partitions' LEF, Liberty, netlist and
# SPEF, and the tile's netlist and SPEF; the SDCs are in constraints/
all: final-lzd_tile views-lzd_lane views-lzd_transposer

place: $(addprefix place-,$(LEVELS))

# ============================================================================
# Sign-off
# ============================================================================

# Every level to GDS, the whole sign-off of each in order on those same
# layouts, then the own checks; every step runs, and any failure fails. A
# script runs the steps, so that make -n starts none of them.
SIGNOFF_CHECKS := flat-timing bank-table check-targets ir-sum check-latency-rtl \
                  check-latency-netlist check-reset-x $(addprefix check-scan-,$(LEVELS))

.PHONY: signoff
signoff: all
	scripts/signoff.sh "$(LEVELS)" $(SIGNOFF_CHECKS)

# ============================================================================
# Continuous integration
# ============================================================================

ci: ci-model ci-signoff ci-flow ci-equiv ci-early ci-floorplan

ci-model:
	python3 model/check_mapping.py
	if python3 model/check_mapping.py --broken > /dev/null; then \
	  echo "the mapping check passed a broken mapping"; exit 1; fi

# Lock, design, testbench, coverage and mutants at each level
ci-signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j 8 --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/signoff/$$level || exit 1; \
	done

# The lane through global placement, which fails on an unconstrained
# endpoint, an unmatched constraint, an illegal macro or an open supply
ci-flow: place-lzd_lane check-place-lzd_lane

ci-equiv: equiv-place-lzd_lane

# Constraints of every level in every mode, on the placed lane and on the
# synthesized netlists of the other levels
ci-early: place-lzd_lane synth-lzd_transposer synth-lzd_tile
	signoff run signoff/lzd_lane.toml -j 4 --early build/pnr/lzd_lane/2_place.def \
	  --out $(CI_OUT)/early/lzd_lane
	signoff run signoff/lzd_transposer.toml -j 4 --early build/synth/lzd_transposer/lzd_transposer.v \
	  --out $(CI_OUT)/early/lzd_transposer
	signoff run signoff/lzd_tile.toml -j 4 --early build/synth/lzd_tile/lzd_tile.v \
	  --out $(CI_OUT)/early/lzd_tile

ci-floorplan: check-floorplan-lzd_lane
