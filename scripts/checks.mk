# ----------------------------------------------------------------------------
# checks.mk: flat timing, bank table, layout targets and drop
# ----------------------------------------------------------------------------

# CHECKS_STAGE picks the layouts: signoff (the final layouts with the
# netlists and parasitics of each level's sign-off run), final (the flow's
# own final netlist and parasitics) or place (placed databases, with wire
# estimates from placement and ideal clocks). Any input can be replaced by
# level, for example CHECKS_NETLIST_lzd_lane, CHECKS_SPEF_lzd_lane_SS,
# CHECKS_DEF_lzd_tile or CHECKS_LEF_lzd_transposer, and the tile's
# constraints by CHECKS_SDC_DIR.

CHECKS_STAGE      ?= signoff
CHECKS_DIR        ?= build/checks
CHECKS_LAYOUTS    ?= $(or $(FLOW_ROOT),build/pnr)
SIGNOFF_ROOT      ?= build/signoff
LATENCY_TABLE     ?= $(LATENCY_DIR)/banks.txt
CHECKS_TOP        := lzd_tile
CHECKS_PARTITIONS := lzd_lane lzd_transposer
CHECKS_LEVELS     := $(CHECKS_TOP) $(CHECKS_PARTITIONS)
CHECKS_CORNERS    := SS FF
CHECKS_MODES      := func shift
CHECKS_WORK       := $(CHECKS_DIR)/$(CHECKS_STAGE)
CHECKS_SDC_DIR    ?= constraints

# ============================================================================
# Inputs of each stage
# ============================================================================

ifeq ($(CHECKS_STAGE),place)
checks_netlist = $(CHECKS_LAYOUTS)/$(1)/2_place.v
checks_spef    = $(CHECKS_WORK)/estimates/$(1).spef
checks_def     = $(CHECKS_LAYOUTS)/$(1)/2_place.def
checks_lef     = $(firstword $(wildcard $(CHECKS_LAYOUTS)/$(1)/$(1).place.lef) \
                   $(CHECKS_LAYOUTS)/$(1)/$(1).lef)
checks_clocks  = ideal
checks_source  = placed databases, with wire estimates from placement and ideal clocks
else ifeq ($(CHECKS_STAGE),final)
checks_netlist = $(CHECKS_LAYOUTS)/$(1)/$(call final_stage,$(1)).v
checks_spef    = $(CHECKS_LAYOUTS)/$(1)/$(call final_stage,$(1)).spef
checks_def     = $(CHECKS_LAYOUTS)/$(1)/$(call final_stage,$(1)).def
checks_lef     = $(CHECKS_LAYOUTS)/$(1)/$(1).lef
checks_clocks  = propagated
checks_source  = final layouts, with the parasitics that the flow extracted
else ifeq ($(CHECKS_STAGE),signoff)
checks_netlist = $(SIGNOFF_ROOT)/$(call signoff_run,$(1))/layout/final.v
checks_spef    = $(SIGNOFF_ROOT)/$(call signoff_run,$(1))/parasitics/$(2).spef
checks_def     = $(CHECKS_LAYOUTS)/$(1)/$(call final_stage,$(1)).def
checks_lef     = $(CHECKS_LAYOUTS)/$(1)/$(1).lef
checks_clocks  = propagated
checks_source  = final layouts, with the netlists and parasitics of each level's sign-off run
else
$(error CHECKS_STAGE is $(CHECKS_STAGE), not signoff, final or place)
endif

checks_netlist_of = $(or $(CHECKS_NETLIST_$(1)),$(call checks_netlist,$(1)))
checks_spef_of    = $(or $(CHECKS_SPEF_$(1)_$(2)),$(call checks_spef,$(1),$(2)))
checks_def_of     = $(or $(CHECKS_DEF_$(1)),$(call checks_def,$(1)))
checks_lef_of     = $(or $(CHECKS_LEF_$(1)),$(call checks_lef,$(1)))

checks_netlists     = $(foreach level,$(CHECKS_LEVELS),$(level) $(call checks_netlist_of,$(level)))
checks_spefs        = $(foreach level,$(CHECKS_LEVELS),$(foreach corner,$(CHECKS_CORNERS),$(level) $(corner) $(call checks_spef_of,$(level),$(corner))))
checks_flat_reports = $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(CHECKS_WORK)/flat_$(mode)_$(corner).txt))

# Environment of one flat run, for a mode, a corner and a report that are
# shell words
define checks_flat_env
FLOW_THREADS=4 FLOW_BLOCKS= \
CHECKS_TOP=$(CHECKS_TOP) \
CHECKS_MODE=$(1) \
CHECKS_CORNER=$(2) \
CHECKS_NETLISTS="$(checks_netlists)" \
CHECKS_SPEFS="$(checks_spefs)" \
CHECKS_SDC=$(CHECKS_SDC_DIR)/$(CHECKS_TOP).$(1).sdc \
CHECKS_CLOCKS=$(checks_clocks) \
CHECKS_REPORT=$(3) \
CHECKS_BANK_PATHS=$(CHECKS_WORK)/bank_paths_$(2).tsv
endef

.PHONY: flat-timing bank-table check-targets check-bumps ir-sum checks-estimates

# ============================================================================
# Wire estimates of placed levels
# ============================================================================

# Each level's placed database gives its own SPEF, which every corner reads
checks_estimate = $(CHECKS_WORK)/estimates/$(1).spef

checks-estimates: $(foreach level,$(CHECKS_LEVELS),$(call checks_estimate,$(level)))

define checks_estimates
$(CHECKS_WORK)/estimates/stamps/$(1): FORCE
	$$(call stamp,scripts/estimate_spef.tcl flow/kit.tcl $$(FLOW_KIT) $(CHECKS_LAYOUTS)/$(1)/2_place.odb,,PNR)

$(call checks_estimate,$(1)): $(CHECKS_WORK)/estimates/stamps/$(1)
	FLOW_THREADS=4 FLOW_BLOCKS= CHECKS_DATABASE=$(CHECKS_LAYOUTS)/$(1)/2_place.odb CHECKS_SPEF=$$@ \
	  $(PNR) scripts/estimate_spef.tcl > $(CHECKS_WORK)/estimates/$(1).log 2>&1 \
	  || { tail -20 $(CHECKS_WORK)/estimates/$(1).log; exit 1; }
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_estimates,$(level))))

# ============================================================================
# Flat timing
# ============================================================================

# Every mode and corner runs in a session of its own and writes its report,
# and the target fails after all of them if any found a fault, such as a
# negative slack on all paths, the tile's own or a boundary's
flat-timing: $(if $(filter place,$(CHECKS_STAGE)),checks-estimates)
	mkdir -p $(CHECKS_WORK)
	status=0; \
	for mode in $(CHECKS_MODES); do \
	  for corner in $(CHECKS_CORNERS); do \
	    run=$(CHECKS_WORK)/flat_$${mode}_$$corner; \
	    rm -f $$run.txt; \
	    $(call checks_flat_env,$${mode},$${corner},$$run.txt) $(PNR) scripts/flat_timing.tcl \
	      > $$run.log 2>&1 || status=1; \
	    test -s $$run.txt || { tail -20 $$run.log; status=1; }; \
	  done; \
	done; \
	cat $(checks_flat_reports) > $(CHECKS_DIR)/flat_timing.txt 2>/dev/null; \
	grep -h "^$(CHECKS_TOP) [a-z]* [A-Z]*: " $(CHECKS_DIR)/flat_timing.txt; \
	exit $$status

# ============================================================================
# Bank table
# ============================================================================

# The table takes its slack from a functional flat run of its own, whose
# verdict is the business of flat-timing. Its stamp holds the stage, since
# every stage writes the same table.
BANK_TABLE := doc/bank_table.rst $(CHECKS_DIR)/bank_table.csv

.PRECIOUS: doc/bank_table.rst

bank-table: $(BANK_TABLE)

$(CHECKS_DIR)/stamps/bank-table: FORCE $(if $(filter place,$(CHECKS_STAGE)),| checks-estimates)
	$(call stamp,scripts/flat_timing.tcl scripts/bank_table.py flow/kit.tcl $(FLOW_KIT) \
	  $(call sdc_inputs,$(CHECKS_SDC_DIR)/$(CHECKS_TOP).func.sdc) $(LATENCY_TABLE) \
	  $(call checks_def_of,$(CHECKS_TOP)) $(foreach level,$(CHECKS_PARTITIONS),$(call checks_lef_of,$(level))) \
	  $(filter-out $(CHECKS_LEVELS) $(CHECKS_CORNERS),$(checks_netlists) $(checks_spefs)),CHECKS_STAGE CHECKS_CORNERS,PNR)

$(BANK_TABLE) &: $(CHECKS_DIR)/stamps/bank-table
	mkdir -p $(CHECKS_WORK)
	for corner in $(CHECKS_CORNERS); do \
	  rm -f $(CHECKS_WORK)/bank_paths_$$corner.tsv; \
	  $(call checks_flat_env,func,$${corner},$(CHECKS_WORK)/bank_flat_$$corner.txt) \
	    $(PNR) scripts/flat_timing.tcl > $(CHECKS_WORK)/bank_flat_$$corner.log 2>&1 || true; \
	done
	python3 scripts/bank_table.py --def $(call checks_def_of,$(CHECKS_TOP)) \
	  $(foreach level,$(CHECKS_PARTITIONS),--lef $(call checks_lef_of,$(level))) \
	  $(foreach corner,$(CHECKS_CORNERS),--slack $(CHECKS_WORK)/bank_paths_$(corner).tsv) \
	  --latency $(LATENCY_TABLE) \
	  --source "$(checks_source)" \
	  --csv $(CHECKS_DIR)/bank_table.csv --rst doc/bank_table.rst

# ============================================================================
# Layout targets and summed drop
# ============================================================================

check-targets:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_targets.py \
	  $(foreach level,$(CHECKS_LEVELS),--def $(level)=$(call checks_def_of,$(level))) \
	  $(foreach level,$(CHECKS_PARTITIONS),--settings $(level)=flow/$(level).tcl \
	    --lef $(call checks_lef_of,$(level))) \
	  --tile-settings flow/$(CHECKS_TOP).tcl | tee $(CHECKS_DIR)/check_targets.txt

# The tile's sign-off takes its feed points from a committed file, which
# must still match the straps of the routed tile. They are those of the
# base, whose M8 and M9 a metal-only change leaves as they are.
check-bumps:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/bump_sources.py --def $(CHECKS_LAYOUTS)/$(CHECKS_TOP)/6_final.def \
	  --out $(CHECKS_DIR)/$(CHECKS_TOP).bumps.toml
	diff signoff/$(CHECKS_TOP).bumps.toml $(CHECKS_DIR)/$(CHECKS_TOP).bumps.toml \
	  && echo "bump feed: PASS" || { echo "bump feed: FAIL, signoff/$(CHECKS_TOP).bumps.toml is stale"; exit 1; }

ir-sum:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/ir_sum.py \
	  $(foreach level,$(CHECKS_LEVELS),--report $(level)=$(SIGNOFF_ROOT)/$(call signoff_run,$(level))/report.json) \
	  | tee $(CHECKS_DIR)/ir_sum.txt

# ============================================================================
# Base layers
# ============================================================================

# Every level's cells, places, orientations and fill as released,
# and each partition's GDS and views byte for byte, since a metal-only
# change must start from that base. make base-record writes the records
# once, at the release.
BASE_TITLE    := base layers of release 1.6
base_record   = signoff/base/$(1).base.txt
base_files_of = $(if $(filter $(CHECKS_PARTITIONS),$(1)),$(addprefix $(CHECKS_LAYOUTS)/$(1)/,\
                  6_final.gds $(1).lef $(foreach corner,SS TT FF,$(1)_$(corner).lib)))
base_check    = python3 scripts/base_fingerprint.py --def $(2) \
                  $(foreach file,$(call base_files_of,$(1)),--file $(file))

.PHONY: check-base base-record $(addprefix check-base-,$(CHECKS_LEVELS))

check-base: $(addprefix check-base-,$(CHECKS_LEVELS))

$(addprefix check-base-,$(CHECKS_LEVELS)): check-base-%:
	$(call base_check,$*,$(CHECKS_LAYOUTS)/$*/6_final.def) --check $(call base_record,$*)

base-record:
	mkdir -p signoff/base
	$(foreach level,$(CHECKS_LEVELS),$(call base_check,$(level),$(CHECKS_LAYOUTS)/$(level)/6_final.def) \
	  --write $(call base_record,$(level)) --title "$(level): $(BASE_TITLE)" &&) true

# ============================================================================
# Hand-off figures of sign-off
# ============================================================================

# The clock check, interface slacks and reference registers of the tile's
# own sign-off run, for the integration notes. It reads the run's report
# and timing tables, so it follows the whole sign-off.
.PHONY: signoff-figures budget-figures

signoff-figures: budget-figures
	$(FIGURES) signoff --signoff $(SIGNOFF_ROOT)/$(call signoff_run,$(CHECKS_TOP)) \
	  --run "$(HANDOFF_RUN)" --out $(HANDOFF_FIGURES)/signoff.txt

# The partitions' budget tables, against the top cells at every partition
# pin of the routed tile at FF and the flat timing of each placement, which
# flat-timing writes before
HANDOFF_DRIVERS := $(HANDOFF_WORK)/port_drivers.tsv
budget_database  = $(CHECKS_LAYOUTS)/$(CHECKS_TOP)/$(call final_stage,$(CHECKS_TOP)).odb
budget_source    = routed tile of run $(or $(HANDOFF_RUN),none) (commit $(shell git rev-parse --short HEAD), \
                   $(budget_database) with the parasitics $(call checks_spef_of,$(CHECKS_TOP),FF)) \
                   and its flat timing at sign-off

budget-figures:
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_FIGURES)
	rm -f $(HANDOFF_DRIVERS)
	$(handoff_env) CHECKS_DATABASE=$(budget_database) CHECKS_SDC=constraints/$(CHECKS_TOP).func.sdc \
	  CHECKS_SPEF=$(call checks_spef_of,$(CHECKS_TOP),FF) CHECKS_DRIVERS=$(HANDOFF_DRIVERS) \
	  $(PNR) scripts/port_drivers.tcl > $(HANDOFF_WORK)/port_drivers.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/port_drivers.log; exit 1; }
	python3 scripts/budget_table.py $(foreach level,$(CHECKS_PARTITIONS),--sdc $(level)=constraints/$(level).func.sdc) \
	  --drivers $(HANDOFF_DRIVERS) $(foreach report,$(checks_flat_reports),--flat $(report)) \
	  --source "$(strip $(budget_source))" --rst $(HANDOFF_FIGURES)/budgets.rst
