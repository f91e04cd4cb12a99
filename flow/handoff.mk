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
handoff_env     = $(call flow_env,$(HANDOFF_LEVEL)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))

HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_$(corner).lib)
HANDOFF_SPEFS  := $(foreach level,$(FLOW_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
                    $(HANDOFF_DIR)/spef/$(level)_$(corner).spef))
HANDOFF_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(HANDOFF_LEVEL).$(mode).sdc)
HANDOFF_FILES  := $(HANDOFF_DIR)/$(HANDOFF_LEVEL).gds $(HANDOFF_DIR)/$(HANDOFF_LEVEL).lef \
                  $(HANDOFF_MODELS) $(HANDOFF_DIR)/$(HANDOFF_LEVEL).v $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-views

handoff: $(HANDOFF_FILES)
	cat $(HANDOFF_WORK)/lef_check.txt $(HANDOFF_WORK)/netlist_check.txt \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_check_$(corner).txt) \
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
$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_$(1).lib $(if $(filter SS,$(1)),$(HANDOFF_DIR)/$(HANDOFF_LEVEL).lef) &: \
    flow/handoff.tcl flow/handoff_lef.tcl flow/handoff_model.tcl flow/handoff_check.tcl flow/kit.tcl \
    flow/$(HANDOFF_LEVEL).tcl $(call flow_sdc,$(HANDOFF_LEVEL)) \
    $(call handoff_results)/6_final.odb $(call handoff_results)/6_final.spef \
    $(foreach block,$(FLOW_PARTITIONS),$(call flow_block_lef,$(block)) \
      $(call flow_results,$(block))/$(block)_$(1).lib)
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
# Layout, netlist, parasitics and constraints
# ============================================================================

# The final GDS already holds both partitions' layouts and the banks, which
# the kit gives no layout, as empty cells
$(HANDOFF_DIR)/$(HANDOFF_LEVEL).gds: $(call handoff_results)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# The tile's netlist with one module for each partition, linked whole
$(HANDOFF_DIR)/$(HANDOFF_LEVEL).v: flow/handoff_netlist.tcl $(call handoff_results)/6_final.v \
    $(foreach block,$(FLOW_PARTITIONS),$(call flow_results,$(block))/6_final.v)
	mkdir -p $(HANDOFF_WORK)
	cat $(call handoff_results)/6_final.v \
	  $(foreach block,$(FLOW_PARTITIONS),$(call flow_results,$(block))/6_final.v) > $@.part
	mv $@.part $@
	$(handoff_env) $(PNR) flow/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist_check.log 2>&1 \
	  || { grep FAIL $(HANDOFF_WORK)/netlist_check.txt | head -20; rm -f $@; exit 1; }

# The kit's extraction rules hold one process corner, so each level's one
# extraction serves SS, TT and FF alike
define handoff_spef
$(HANDOFF_DIR)/spef/$(1)_$(2).spef: $(call flow_results,$(1))/6_final.spef
	mkdir -p $$(@D)
	cp $$< $$@

endef

$(foreach level,$(FLOW_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_spef,$(level),$(corner)))))

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Pin tables
# ============================================================================

# The pin tables of the integration notes, in the section that holds them,
# from the routed tile. PIN_SOURCE names the run that routed it.
PIN_SOURCE  ?= the routed tile in $(call handoff_results)/6_final.def
PIN_SECTION ?= 3

.PHONY: pin-table

pin-table: scripts/pin_table.py flow/$(HANDOFF_LEVEL).pins $(call handoff_results)/6_final.def
	python3 scripts/pin_table.py --def $(call handoff_results)/6_final.def \
	  --settings flow/$(HANDOFF_LEVEL).tcl --pins flow/$(HANDOFF_LEVEL).pins \
	  --source "$(PIN_SOURCE)" --section $(PIN_SECTION) --rst doc/integration.rst
