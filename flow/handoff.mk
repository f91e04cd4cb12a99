# ----------------------------------------------------------------------------
# handoff.mk: tile views and files for chip integration
# ----------------------------------------------------------------------------

# make handoff writes HANDOFF_DIR from the routed levels, and make
# handoff-views copies the tile's abstract and timing models into views/,
# where they are committed and sign-off compares them with the built ones.

HANDOFF_DIR     ?= build/handoff
HANDOFF_LEVEL   := lzd_tile
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_VIEWS   := views
HANDOFF_WORK    := $(HANDOFF_DIR)/work
STA             ?= sta -no_init -no_splash -exit

handoff_results = $(call flow_results,$(HANDOFF_LEVEL))
handoff_env     = $(call flow_env,$(HANDOFF_LEVEL)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
                  FLOW_FINAL=$(TILE_STAGE)
handoff_stamp   = $(HANDOFF_DIR)/stamps/$(1)

HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_$(corner).lib)
HANDOFF_SPEFS  := $(foreach level,$(FLOW_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
                    $(HANDOFF_DIR)/spef/$(level)_$(corner).spef))
HANDOFF_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                    $(HANDOFF_DIR)/sdc/$(HANDOFF_LEVEL)_$(corner).$(mode).sdc))
HANDOFF_FILES  := $(HANDOFF_DIR)/$(HANDOFF_LEVEL).gds $(HANDOFF_DIR)/$(HANDOFF_LEVEL).lef \
                  $(HANDOFF_MODELS) $(HANDOFF_DIR)/$(HANDOFF_LEVEL).v $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-views

handoff: $(HANDOFF_FILES) handoff-figures
	cat $(HANDOFF_WORK)/lef_check.txt $(HANDOFF_WORK)/netlist_check.txt \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_check_$(corner).txt) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(HANDOFF_WORK)/sdc_check_$(mode)_$(corner).txt)) \
	  | grep -e ": PASS" -e ": FAIL"

handoff-views: handoff
	mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_DIR)/$(HANDOFF_LEVEL).lef $(HANDOFF_MODELS) $(HANDOFF_VIEWS)/

# ============================================================================
# Timing models and abstract
# ============================================================================

# Each corner's model is written in a session of its own from the routed
# tile, its parasitics and the partitions' views of that corner, and then
# timed in the static timing tool against the tile's own port timing. The
# slow session also writes the abstract, which is read back and held to
# the routed tile.
define handoff_model
$(call handoff_stamp,model_$(1)): FORCE | $(addprefix $(call handoff_results)/$(TILE_STAGE).,odb spef) $(MACRO_LEFS) \
    $(call flow_views_of,$(HANDOFF_LEVEL))
	$$(call stamp,flow/handoff.tcl flow/handoff_lef.tcl flow/handoff_model.tcl flow/handoff_check.tcl \
	  $$(call flow_kit_of,$(HANDOFF_LEVEL)) $$(call flow_settings,$(HANDOFF_LEVEL)) \
	  $$(call sdc_inputs,$(call flow_sdc,$(HANDOFF_LEVEL))) $(addprefix $(call handoff_results)/$(TILE_STAGE).,odb spef),FLOW_THREADS,PNR STA)

$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_$(1).lib $(if $(filter SS,$(1)),$(HANDOFF_DIR)/$(HANDOFF_LEVEL).lef) &: \
    $(call handoff_stamp,model_$(1))
	mkdir -p $(HANDOFF_WORK)
	$(handoff_env) FLOW_CORNER=$(1) $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$(1).log; exit 1; }
	$(handoff_env) FLOW_CORNER=$(1) $(STA) flow/handoff_model.tcl \
	  > $(HANDOFF_WORK)/model_check_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_check_$(1).log; rm -f $(HANDOFF_DIR)/$(HANDOFF_LEVEL)_$(1).lib; exit 1; }
	$(if $(filter SS,$(1)),$(handoff_env) $(PNR) flow/handoff_check.tcl \
	  > $(HANDOFF_WORK)/lef_check.log 2>&1 \
	  || { grep FAIL $(HANDOFF_WORK)/lef_check.txt | head -20; rm -f $(HANDOFF_DIR)/$(HANDOFF_LEVEL).lef; exit 1; })

endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(corner))))

# ============================================================================
# Layout, netlist and parasitics
# ============================================================================

# The final GDS already holds both partitions' layouts and the banks, which
# the kit gives no layout, as empty cells
$(call handoff_stamp,$(HANDOFF_LEVEL).gds): FORCE | $(call handoff_results)/$(TILE_STAGE).gds
	$(call stamp,$(call handoff_results)/$(TILE_STAGE).gds)

$(HANDOFF_DIR)/$(HANDOFF_LEVEL).gds: $(call handoff_stamp,$(HANDOFF_LEVEL).gds)
	cp $(call handoff_results)/$(TILE_STAGE).gds $@

# The tile's netlist with one module for each partition, linked whole
HANDOFF_NETLISTS := $(foreach level,$(HANDOFF_LEVEL) $(FLOW_PARTITIONS),$(call flow_results,$(level))/$(call final_stage,$(level)).v)

$(call handoff_stamp,$(HANDOFF_LEVEL).v): FORCE | $(HANDOFF_NETLISTS) $(MACRO_LEFS) $(call flow_views_of,$(HANDOFF_LEVEL))
	$(call stamp,flow/handoff_netlist.tcl $(call flow_kit_of,$(HANDOFF_LEVEL)) $(HANDOFF_NETLISTS),,PNR)

$(HANDOFF_DIR)/$(HANDOFF_LEVEL).v: $(call handoff_stamp,$(HANDOFF_LEVEL).v)
	mkdir -p $(HANDOFF_WORK)
	cat $(call handoff_results)/$(TILE_STAGE).v \
	  $(foreach block,$(FLOW_PARTITIONS),$(call flow_results,$(block))/6_final.v) > $@.part
	mv $@.part $@
	$(handoff_env) $(PNR) flow/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist_check.log 2>&1 \
	  || { grep FAIL $(HANDOFF_WORK)/netlist_check.txt | head -20; rm -f $@; exit 1; }

# The kit's extraction rules hold one process corner, so each level's one
# extraction serves SS, TT and FF alike
define handoff_spef
$(call handoff_stamp,$(1)_$(2).spef): FORCE | $(call flow_results,$(1))/$(call final_stage,$(1)).spef
	$$(call stamp,$(call flow_results,$(1))/$(call final_stage,$(1)).spef)

$(HANDOFF_DIR)/spef/$(1)_$(2).spef: $(call handoff_stamp,$(1)_$(2).spef)
	mkdir -p $$(@D)
	cp $(call flow_results,$(1))/$(call final_stage,$(1)).spef $$@

endef

$(foreach level,$(FLOW_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_spef,$(level),$(corner)))))

# ============================================================================
# Constraints
# ============================================================================

# The sign-off SDC of each mode is read on the routed tile at each corner
# and written out with every value resolved, the reference registers of the
# port delays included. The check then times the tile once by the sign-off
# SDC and once by the written one alone, on the hand-off netlist and
# parasitics, and every endpoint's slack must print the same. Both run in
# the engine that sign-off uses, since the router's own timing picks other
# reference registers on the same tile.
handoff_sdc_source = constraints/$(HANDOFF_LEVEL).$(1).sdc
handoff_sdc_env    = $(handoff_env) FLOW_CORNER=$(2) HANDOFF_MODE=$(1) \
                     HANDOFF_SOURCE_SDC=$(abspath $(call handoff_sdc_source,$(1)))

define handoff_sdc
$(call handoff_stamp,sdc_$(1)_$(2)): FORCE | $(addprefix $(call handoff_results)/$(TILE_STAGE).,v spef) $(MACRO_LEFS) \
    $(call flow_views_of,$(HANDOFF_LEVEL))
	$$(call stamp,flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl $$(call flow_kit_of,$(HANDOFF_LEVEL)) \
	  $$(call sdc_inputs,$(call handoff_sdc_source,$(1))) $(HANDOFF_NETLISTS) \
	  $(addprefix $(call handoff_results)/$(TILE_STAGE).,v spef),FLOW_THREADS,TIMER)

$(HANDOFF_DIR)/sdc/$(HANDOFF_LEVEL)_$(2).$(1).sdc: $(call handoff_stamp,sdc_$(1)_$(2)) \
    | $(HANDOFF_DIR)/$(HANDOFF_LEVEL).v $(HANDOFF_DIR)/spef/$(HANDOFF_LEVEL)_$(2).spef
	mkdir -p $$(@D) $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/sdc_check_$(1)_$(2).txt
	$(call handoff_sdc_env,$(1),$(2)) $(TIMER) flow/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }
	$(call handoff_sdc_env,$(1),$(2)) HANDOFF_SIDE=signoff $(TIMER) flow/handoff_sdc_check.tcl \
	  > $(HANDOFF_WORK)/sdc_check_$(1)_$(2)_signoff.log 2>&1 \
	  || tail -5 $(HANDOFF_WORK)/sdc_check_$(1)_$(2)_signoff.log
	$(call handoff_sdc_env,$(1),$(2)) HANDOFF_SIDE=handoff $(TIMER) flow/handoff_sdc_check.tcl \
	  > $(HANDOFF_WORK)/sdc_check_$(1)_$(2).log 2>&1 \
	  || { grep FAIL $(HANDOFF_WORK)/sdc_check_$(1)_$(2).txt | head -20; rm -f $$@; exit 1; }

endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(mode),$(corner)))))

# ============================================================================
# Figures of the integration notes
# ============================================================================

# Every figure that the integration notes give of the views is measured on
# the hand-off and written to HANDOFF_FIGURES, whose tables the notes copy.
# Each file names the run (HANDOFF_RUN), the commit and every file that it
# read. The clock sessions time the hand-off netlist, parasitics and SDC
# alone. The flat sessions time the hand-off across both levels by its own
# SDC, which must read there without a warning.
HANDOFF_FIGURES      := $(HANDOFF_DIR)/figures
HANDOFF_RUN          ?=
HANDOFF_FLAT_CORNERS := SS FF
HANDOFF_CLOCK_TABLES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks_$(corner).tsv)
HANDOFF_FLAT_REPORTS := $(foreach corner,$(HANDOFF_FLAT_CORNERS),$(HANDOFF_WORK)/flat_func_$(corner).txt)
HANDOFF_VIEW_FIGURES := $(addprefix $(HANDOFF_FIGURES)/,clocks.txt ports.txt constraints.txt models.txt)
FIGURES              = python3 scripts/handoff_figures.py

define handoff_clocks
$(call handoff_stamp,clocks_$(1)): FORCE | $(HANDOFF_DIR)/$(HANDOFF_LEVEL).v \
    $(HANDOFF_DIR)/spef/$(HANDOFF_LEVEL)_$(1).spef $(HANDOFF_DIR)/sdc/$(HANDOFF_LEVEL)_$(1).func.sdc
	$$(call stamp,flow/handoff_clocks.tcl $$(call flow_kit_of,$(HANDOFF_LEVEL)) $(HANDOFF_DIR)/$(HANDOFF_LEVEL).v \
	  $(HANDOFF_DIR)/spef/$(HANDOFF_LEVEL)_$(1).spef $(HANDOFF_DIR)/sdc/$(HANDOFF_LEVEL)_$(1).func.sdc,FLOW_THREADS,TIMER)

$(HANDOFF_WORK)/clocks_$(1).tsv: $(call handoff_stamp,clocks_$(1))
	$(handoff_env) FLOW_CORNER=$(1) HANDOFF_CLOCKS=$$(abspath $$@) $(TIMER) flow/handoff_clocks.tcl \
	  > $(HANDOFF_WORK)/clocks_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/clocks_$(1).log; exit 1; }

endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_clocks,$(corner))))

# The hand-off netlist is the tile's final netlist with the partitions'
# modules, so the flat sessions read those files by level
handoff_flat_netlists = $(foreach level,$(FLOW_LEVELS),$(level) $(call flow_results,$(level))/$(call final_stage,$(level)).v)
handoff_flat_spefs    = $(foreach level,$(FLOW_LEVELS),$(level) $(1) $(HANDOFF_DIR)/spef/$(level)_$(1).spef)

define handoff_flat
$(call handoff_stamp,flat_func_$(1)): FORCE | $(HANDOFF_DIR)/$(HANDOFF_LEVEL).v $(HANDOFF_SPEFS) \
    $(HANDOFF_DIR)/sdc/$(HANDOFF_LEVEL)_$(1).func.sdc
	$$(call stamp,scripts/flat_timing.tcl flow/kit.tcl $$(FLOW_KIT) $(HANDOFF_DIR)/$(HANDOFF_LEVEL).v \
	  $(filter %.spef,$(call handoff_flat_spefs,$(1))) $(HANDOFF_DIR)/sdc/$(HANDOFF_LEVEL)_$(1).func.sdc,,PNR)

$(HANDOFF_WORK)/flat_func_$(1).txt: $(call handoff_stamp,flat_func_$(1))
	rm -f $$@
	FLOW_THREADS=4 FLOW_BLOCKS= CHECKS_TOP=$(HANDOFF_LEVEL) CHECKS_MODE=func CHECKS_CORNER=$(1) \
	  CHECKS_NETLISTS="$(handoff_flat_netlists)" CHECKS_SPEFS="$(call handoff_flat_spefs,$(1))" \
	  CHECKS_SDC=$(HANDOFF_DIR)/sdc/$(HANDOFF_LEVEL)_$(1).func.sdc CHECKS_CLOCKS=propagated CHECKS_REPORT=$$@ \
	  $(PNR) scripts/flat_timing.tcl > $(HANDOFF_WORK)/flat_func_$(1).log 2>&1 || true
	test -s $$@ || { tail -20 $(HANDOFF_WORK)/flat_func_$(1).log; exit 1; }

endef

$(foreach corner,$(HANDOFF_FLAT_CORNERS),$(eval $(call handoff_flat,$(corner))))

.PHONY: handoff-figures

handoff-figures: $(HANDOFF_FILES) $(HANDOFF_CLOCK_TABLES) $(HANDOFF_FLAT_REPORTS)
	$(FIGURES) views --handoff $(HANDOFF_DIR) --level $(HANDOFF_LEVEL) --views $(HANDOFF_VIEWS) \
	  --run "$(HANDOFF_RUN)" --out $(HANDOFF_FIGURES)
	printf '%s\n' '.. begin pin tables' '.. end pin tables' > $(HANDOFF_FIGURES)/pins.rst.part
	python3 scripts/pin_table.py --def $(call handoff_results)/$(TILE_STAGE).def \
	  --settings flow/$(HANDOFF_LEVEL).tcl --pins flow/$(HANDOFF_LEVEL).pins --section $(PIN_SECTION) \
	  --source "the routed tile of run $(or $(HANDOFF_RUN),none) (commit $(shell git rev-parse --short HEAD))" \
	  --rst $(HANDOFF_FIGURES)/pins.rst.part
	mv $(HANDOFF_FIGURES)/pins.rst.part $(HANDOFF_FIGURES)/pins.rst

# ============================================================================
# Model margin tables
# ============================================================================

# The margin tables of the integration notes, from the model checks of the
# hand-off in HANDOFF_DIR. MODEL_RUN names the run that wrote it.
MODEL_RUN ?=

.PHONY: model-margin-table

model-margin-table: $(HANDOFF_MODELS)
	python3 scripts/model_margin_table.py --work $(HANDOFF_WORK) --run "$(MODEL_RUN)" \
	  --rst doc/integration.rst

# ============================================================================
# Pin tables
# ============================================================================

# The pin tables of the integration notes, in the section that holds them,
# from the routed tile. PIN_SOURCE names the run that routed it.
PIN_SOURCE  ?= the routed tile in $(call handoff_results)/$(TILE_STAGE).def
PIN_SECTION ?= 3

# The document is written again only when the routed tile, the pin order
# or the script changes, and make never deletes it.
.PHONY: pin-table
.PRECIOUS: doc/integration.rst

pin-table: doc/integration.rst

$(call handoff_stamp,pin-table): FORCE | $(call handoff_results)/$(TILE_STAGE).def
	$(call stamp,scripts/pin_table.py flow/$(HANDOFF_LEVEL).tcl flow/$(HANDOFF_LEVEL).pins \
	  $(call handoff_results)/$(TILE_STAGE).def,PIN_SOURCE PIN_SECTION)

doc/integration.rst: $(call handoff_stamp,pin-table)
	python3 scripts/pin_table.py --def $(call handoff_results)/$(TILE_STAGE).def \
	  --settings flow/$(HANDOFF_LEVEL).tcl --pins flow/$(HANDOFF_LEVEL).pins \
	  --source "$(PIN_SOURCE)" --section $(PIN_SECTION) --rst doc/integration.rst
