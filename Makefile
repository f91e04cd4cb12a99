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

# ============================================================================
# Tile release
# ============================================================================

# With TILE_ECO set, the tile is finished by that change in eco/ on its
# routed base, in metal alone, and judged by its own configuration. The
# base is built as before. No change is selected on the base of release
# 1.5.
TILE_ECO    ?=
TILE_STAGE  := $(if $(TILE_ECO),7_eco,6_final)
TILE_CONFIG := $(if $(TILE_ECO),lzd_tile_eco,lzd_tile)
final_stage  = $(if $(filter lzd_tile,$(1)),$(TILE_STAGE),6_final)
signoff_run  = $(if $(filter lzd_tile,$(1)),$(TILE_CONFIG),$(1))

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include model/model.mk
include tests/tests.mk
include scripts/checks.mk
include scripts/causes.mk
include scripts/feed.mk
include eco/eco.mk

.PHONY: all place

# Every level's GDS, the partitions' LEF, Liberty, netlist and SPEF, and
# the tile's netlist and SPEF. make handoff adds the tile's views and its
# SDCs with every value resolved.
all: final-lzd_tile views-lzd_lane views-lzd_transposer $(if $(TILE_ECO),eco-lzd_tile eco-synth)

place: $(addprefix place-,$(LEVELS))

# ============================================================================
# Sign-off
# ============================================================================

# Every level to GDS and the hand-off views, the whole sign-off of each
# level in order on those same layouts, then the own checks; every step
# runs, and any failure fails. The bank table reads the latency runs, so
# they come first. A script runs the steps, so that make -n starts none of
# them.
SIGNOFF_CHECKS := flat-timing check-latency-rtl check-latency-netlist bank-table \
                  check-targets check-bumps ir-sum ir-feed ir-feed-sum check-reset-x check-status \
                  check-base \
                  $(addprefix check-scan-,$(LEVELS)) signoff-figures

.PHONY: signoff
signoff: all handoff
	scripts/signoff.sh "$(PARTITIONS) $(TILE_CONFIG)" $(SIGNOFF_CHECKS)

# ============================================================================
# Continuous integration
# ============================================================================

# make ci runs its jobs side by side: the three levels' sign-off checks on
# 4 cores each beside the lane's flow, its equivalence and the early runs,
# within the machine's 15 cores. Each job's output goes to a log of its
# own, which is printed when the job fails.
CI_JOBS     ?= 8
CI_CORES    ?= 4
CI_LOGS     := $(CI_OUT)/logs
CI_CHECKS   := lock,design,bench,coverage,mutants
CI_LEVELS   := $(PARTITIONS) $(TILE_CONFIG)
CI_SIGNOFF  := $(addprefix ci-signoff-,$(CI_LEVELS))
CI_EARLY    := $(addprefix ci-early-,$(CI_LEVELS))

ci_job = mkdir -p $(CI_LOGS); \
  ( set -e; $(1) ) > $(CI_LOGS)/$@.log 2>&1; status=$$?; \
  if [ $$status = 0 ]; then echo "$@: $$(tail -1 $(CI_LOGS)/$@.log)"; \
  else echo "$@ failed, log $(CI_LOGS)/$@.log:"; cat $(CI_LOGS)/$@.log; fi; \
  exit $$status

.PHONY: ci ci-jobs ci-model ci-signoff ci-flow ci-equiv ci-early ci-floorplan \
        $(CI_SIGNOFF) $(CI_EARLY)

ci:
	+$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-jobs

# The flow's chain is the longest, so it comes first
ci-jobs: ci-flow ci-equiv ci-early ci-floorplan ci-signoff ci-model

ci-model:
	$(call ci_job,python3 model/check_mapping.py; \
	  if python3 model/check_mapping.py --broken > /dev/null; then echo "the mapping check passed a broken mapping"; exit 1; fi)

# Lock, design, testbench, coverage and mutants at each level
ci-signoff: $(CI_SIGNOFF)

# The changed tile's configuration reads the patched copy of the sources
ci-signoff-lzd_tile_eco: | eco-source

$(CI_SIGNOFF): ci-signoff-%:
	$(call ci_job,signoff run signoff/$*.toml -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_OUT)/signoff/$*)

# The lane through global placement, which fails on an unconstrained
# endpoint, an unmatched constraint, an illegal macro or an open supply
ci-flow: place-lzd_lane check-place-lzd_lane

ci-equiv: equiv-place-lzd_lane

# Constraints of every level in every mode, on the placed lane and on the
# synthesized netlists of the other levels
ci-early: $(CI_EARLY)

CI_EARLY_INPUT_lzd_lane       := $(FLOW_ROOT)/lzd_lane/2_place.def
CI_EARLY_INPUT_lzd_transposer := $(SYNTH_DIR)/lzd_transposer/lzd_transposer.v
CI_EARLY_INPUT_lzd_tile       := $(SYNTH_DIR)/lzd_tile/lzd_tile.v
CI_EARLY_INPUT_lzd_tile_eco   := $(ECO_SYNTH)/lzd_tile/lzd_tile.v

define ci_early
ci-early-$(1): $(CI_EARLY_INPUT_$(1))
	$$(call ci_job,signoff run signoff/$(1).toml -j $(CI_CORES) --early $(CI_EARLY_INPUT_$(1)) \
	  --out $(CI_OUT)/early/$(1))
endef
$(foreach level,$(CI_LEVELS),$(eval $(call ci_early,$(level))))

ci-floorplan: check-floorplan-lzd_lane
