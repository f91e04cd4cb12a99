# ----------------------------------------------------------------------------
# flow.mk: floorplan, placement, abstracts and pictures per level
# ----------------------------------------------------------------------------

# PNR runs a Tcl script in the place-and-route tool and VIEWER one in the
# open layout viewer; both come from the tool include. NETLIST_LEVEL and
# SDC_LEVEL replace a level's synthesized netlist and constraints.

FLOW_LEVELS     := lzd_lane lzd_transposer lzd_tile
FLOW_PARTITIONS := lzd_lane lzd_transposer
FLOW_ROOT       ?= build/pnr
FLOW_THREADS    ?= 4
SYNTH_ROOT      ?= build/synth

export FLOW_THREADS

flow_results = $(FLOW_ROOT)/$(1)
flow_netlist = $(or $(NETLIST_$(1)),$(SYNTH_ROOT)/$(1)/$(1).v)
flow_sdc     = $(or $(SDC_$(1)),constraints/$(1).func.sdc)
flow_blocks  = $(if $(filter lzd_tile,$(1)),$(FLOW_PARTITIONS))

# Environment of one run
define flow_env
FLOW_LEVEL=$(1) \
FLOW_RESULTS=$(abspath $(call flow_results,$(1))) \
FLOW_NETLIST=$(abspath $(call flow_netlist,$(1))) \
FLOW_SDC=$(abspath $(call flow_sdc,$(1))) \
FLOW_BLOCKS="$(call flow_blocks,$(1))"
endef

FLOW_SCRIPTS := flow/kit.tcl flow/pdn.tcl flow/scan_swap.tcl

.PHONY: $(addprefix floorplan-,$(FLOW_LEVELS)) $(addprefix place-,$(FLOW_LEVELS)) \
        $(addprefix abstract-,$(FLOW_PARTITIONS)) $(addprefix picture-,$(FLOW_LEVELS)) \
        $(addprefix check-floorplan-,$(FLOW_LEVELS)) $(addprefix check-place-,$(FLOW_LEVELS))

# ============================================================================
# Stages
# ============================================================================

define flow_level
floorplan-$(1): $(call flow_results,$(1))/1_floorplan.odb
place-$(1): $(call flow_results,$(1))/2_place.odb
picture-$(1): $(call flow_results,$(1))/place.png
check-place-$(1): flow/check.tcl $(call flow_results,$(1))/2_place.odb
	$(call flow_env,$(1)) $(PNR) flow/check.tcl >$(call flow_results,$(1))/check.log 2>&1 \
	  || (grep -e FAULT -e Warning -e "^  " $(call flow_results,$(1))/check.log | head -40; exit 1)
	tail -1 $(call flow_results,$(1))/check.log

check-floorplan-$(1): $(call flow_results,$(1))/2_place.def
	python3 scripts/check_floorplan.py --level $(1) --def $$< --settings flow/$(1).tcl \
	  $(foreach block,$(call flow_blocks,$(1)),--lef $(call flow_results,$(block))/$(block).lef)

$(call flow_results,$(1))/1_floorplan.odb: flow/floorplan.tcl flow/$(1).tcl $(FLOW_SCRIPTS) \
    $(call flow_netlist,$(1)) $(call flow_sdc,$(1)) \
    $(foreach block,$(call flow_blocks,$(1)),$(call flow_results,$(block))/$(block).lef)
	mkdir -p $$(@D)
	$(call flow_env,$(1)) $(PNR) flow/floorplan.tcl >$$(@D)/1_floorplan.log 2>&1 \
	  || (tail -40 $$(@D)/1_floorplan.log; exit 1)

$(call flow_results,$(1))/2_place.odb: flow/place.tcl flow/scan_stitch.tcl flow/$(1).tcl \
    flow/kit.tcl $(call flow_results,$(1))/1_floorplan.odb
	$(call flow_env,$(1)) $(PNR) flow/place.tcl >$$(@D)/2_place.log 2>&1 \
	  || (tail -40 $$(@D)/2_place.log; exit 1)

$(call flow_results,$(1))/2_place.def: $(call flow_results,$(1))/2_place.odb

$(call flow_results,$(1))/place.png: flow/picture.tcl $(call flow_results,$(1))/2_place.def
	$(call flow_env,$(1)) QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl \
	  >$$(@D)/picture.log 2>&1 || (tail -40 $$(@D)/picture.log; exit 1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# ============================================================================
# Partition views for the top
# ============================================================================

define flow_abstract
abstract-$(1): $(call flow_results,$(1))/$(1).lef

$(call flow_results,$(1))/$(1).lef: flow/abstract.tcl $(call flow_results,$(1))/2_place.odb
	$(call flow_env,$(1)) $(PNR) flow/abstract.tcl >$$(@D)/abstract.log 2>&1 \
	  || (tail -40 $$(@D)/abstract.log; exit 1)
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_abstract,$(level))))
