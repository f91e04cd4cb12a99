# ----------------------------------------------------------------------------
# flow.mk: layout stages, partition views and pictures per level
# ----------------------------------------------------------------------------

# PNR runs a Tcl script in the place-and-route tool and VIEWER one in the
# open layout viewer; both come from the tool include. NETLIST_LEVEL and
# SDC_LEVEL replace a level's synthesized netlist and constraints.
# BLOCK_VIEWS=placed lets the top start from the partitions' placement
# views, and a level named in ECO_LEVELS finishes from its ECO database.

FLOW_LEVELS     := lzd_lane lzd_transposer lzd_tile
FLOW_PARTITIONS := lzd_lane lzd_transposer
FLOW_ROOT       ?= build/pnr
FLOW_THREADS    ?= 4
SYNTH_ROOT      ?= build/synth
BLOCK_VIEWS     ?= routed
ECO_LEVELS      ?=
VIEW_CORNERS    := SS TT FF
GDS_MERGE       ?= klayout -zz -r scripts/merge_gds.py
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7

export FLOW_THREADS

flow_results = $(FLOW_ROOT)/$(1)
flow_netlist = $(or $(NETLIST_$(1)),$(SYNTH_ROOT)/$(1)/$(1).v)
flow_sdc     = $(or $(SDC_$(1)),constraints/$(1).func.sdc)
flow_blocks  = $(if $(filter lzd_tile,$(1)),$(FLOW_PARTITIONS))
flow_routed  = $(call flow_results,$(1))/$(if $(filter $(1),$(ECO_LEVELS)),5_eco,4_route).odb

# Views of a partition that the top reads
ifeq ($(BLOCK_VIEWS),placed)
flow_block_lef   = $(call flow_results,$(1))/$(1).place.lef
flow_block_views = $(call flow_block_lef,$(1)) $(call flow_results,$(1))/$(1).place.lib
else
flow_block_lef   = $(call flow_results,$(1))/$(1).lef
flow_block_views = $(call flow_block_lef,$(1)) \
                   $(foreach corner,$(VIEW_CORNERS),$(call flow_results,$(1))/$(1)_$(corner).lib)
endif

# Environment of one run
define flow_env
FLOW_LEVEL=$(1) \
FLOW_RESULTS=$(abspath $(call flow_results,$(1))) \
FLOW_NETLIST=$(abspath $(call flow_netlist,$(1))) \
FLOW_SDC=$(abspath $(call flow_sdc,$(1))) \
FLOW_BLOCKS="$(call flow_blocks,$(1))" \
FLOW_BLOCK_VIEWS=$(BLOCK_VIEWS) \
FLOW_ROUTED=$(abspath $(call flow_routed,$(1)))
endef

MACRO_LEFS   := $(FLOW_ROOT)/macros/fakeregfile_128x64.lef
FLOW_SCRIPTS := flow/kit.tcl flow/pdn.tcl flow/scan_swap.tcl $(MACRO_LEFS)
STAGE_SCRIPTS = flow/kit.tcl flow/report.tcl flow/$(1).tcl

.PHONY: $(addprefix floorplan-,$(FLOW_LEVELS)) $(addprefix place-,$(FLOW_LEVELS)) \
        $(addprefix cts-,$(FLOW_LEVELS)) $(addprefix route-,$(FLOW_LEVELS)) \
        $(addprefix eco-,$(FLOW_LEVELS)) $(addprefix final-,$(FLOW_LEVELS)) \
        $(addprefix abstract-,$(FLOW_PARTITIONS)) $(addprefix views-,$(FLOW_PARTITIONS)) \
        $(addprefix picture-,$(FLOW_LEVELS)) \
        $(addprefix check-floorplan-,$(FLOW_LEVELS)) $(addprefix check-place-,$(FLOW_LEVELS))

# ============================================================================
# Stages
# ============================================================================

# The history macro's view with its M4 obstruction widened to the pin edge
$(FLOW_ROOT)/macros/fakeregfile_128x64.lef: $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	mkdir -p $(@D)
	sed 's/^\( *RECT\) 0\.1 0 8\.260 33\.600 ;/\1 0 0 8.360 33.600 ;/' $< > $@
	grep -q "RECT 0 0 8.360 33.600 ;" $@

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
	  $(foreach block,$(call flow_blocks,$(1)),--lef $(call flow_block_lef,$(block)))

$(call flow_results,$(1))/1_floorplan.odb: flow/floorplan.tcl flow/$(1).tcl $(FLOW_SCRIPTS) \
    $(call flow_netlist,$(1)) $(call flow_sdc,$(1)) \
    $(foreach block,$(call flow_blocks,$(1)),$(call flow_block_views,$(block)))
	mkdir -p $$(@D)
	$(call flow_env,$(1)) $(PNR) flow/floorplan.tcl >$$(@D)/1_floorplan.log 2>&1 \
	  || (tail -40 $$(@D)/1_floorplan.log; exit 1)

$(call flow_results,$(1))/2_place.odb: flow/place.tcl flow/scan_stitch.tcl flow/$(1).tcl \
    flow/kit.tcl $(call flow_results,$(1))/1_floorplan.odb
	$(call flow_env,$(1)) $(PNR) flow/place.tcl >$$(@D)/2_place.log 2>&1 \
	  || (tail -40 $$(@D)/2_place.log; exit 1)

$(call flow_results,$(1))/2_place.def: $(call flow_results,$(1))/2_place.odb

$(call flow_results,$(1))/place.png: $(call flow_results,$(1))/2_place.png
	cp $$< $$@

$(call flow_results,$(1))/%.png: flow/picture.tcl $(call flow_results,$(1))/%.def
	$(call flow_env,$(1)) FLOW_PICTURE_STAGE=$$* QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl \
	  >$$(@D)/picture_$$*.log 2>&1 || (tail -40 $$(@D)/picture_$$*.log; exit 1)

picture-final-$(1): $(call flow_results,$(1))/6_final.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# ============================================================================
# Clock tree, routing and finish
# ============================================================================

# Each stage reads the database of the one before it and writes its own,
# so a changed script or setting restarts the flow at its stage.
define flow_back_end
cts-$(1): $(call flow_results,$(1))/3_cts.odb
route-$(1): $(call flow_results,$(1))/4_route.odb
eco-$(1): $(call flow_results,$(1))/5_eco.odb
final-$(1): $(call flow_results,$(1))/6_final.gds

$(call flow_results,$(1))/3_cts.odb: flow/cts.tcl $(call STAGE_SCRIPTS,$(1)) \
    $(call flow_results,$(1))/2_place.odb
	$(call flow_env,$(1)) $(PNR) flow/cts.tcl >$$(@D)/3_cts.log 2>&1 \
	  || (tail -40 $$(@D)/3_cts.log; exit 1)
	cat $$(@D)/3_cts.summary.txt

$(call flow_results,$(1))/4_route.odb: flow/route.tcl flow/routing.tcl $(call STAGE_SCRIPTS,$(1)) \
    $(call flow_results,$(1))/3_cts.odb
	$(call flow_env,$(1)) $(PNR) flow/route.tcl >$$(@D)/4_route.log 2>&1 \
	  || (tail -40 $$(@D)/4_route.log; exit 1)
	cat $$(@D)/4_route.summary.txt

$(call flow_results,$(1))/5_eco.odb: flow/eco.tcl flow/routing.tcl $(call STAGE_SCRIPTS,$(1)) \
    $(call flow_results,$(1))/4_route.odb
	$(call flow_env,$(1)) $(PNR) flow/eco.tcl >$$(@D)/5_eco.log 2>&1 \
	  || (tail -40 $$(@D)/5_eco.log; exit 1)
	cat $$(@D)/5_eco.summary.txt

$(foreach file,odb def v spef,$(call flow_results,$(1))/6_final.$(file)) &: \
    flow/finish.tcl $(call STAGE_SCRIPTS,$(1)) $(call flow_routed,$(1))
	$(call flow_env,$(1)) $(PNR) flow/finish.tcl >$$(@D)/6_final.log 2>&1 \
	  || (tail -40 $$(@D)/6_final.log; exit 1)
	cat $$(@D)/6_final.summary.txt

# Standard cells take their layouts from the kit, partitions from their own
# final GDS, and the SRAMs, which the kit ships without layout, stay black
# boxes
$(call flow_results,$(1))/6_final.gds: scripts/merge_gds.py $(call flow_results,$(1))/6_final.def \
    $(foreach block,$(call flow_blocks,$(1)),$(call flow_results,$(block))/6_final.gds)
	$(GDS_MERGE) -rd def=$(call flow_results,$(1))/6_final.def -rd out=$$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="fakeram.*|fakeregfile.*" \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(abspath $(MACRO_LEFS)) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    $(foreach block,$(call flow_blocks,$(1)),$(abspath $(call flow_block_lef,$(block))))" \
	  -rd gds="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    $(foreach block,$(call flow_blocks,$(1)),$(abspath $(call flow_results,$(block))/6_final.gds))" \
	  >$$(@D)/6_final.gds.log 2>&1 || (tail -20 $$(@D)/6_final.gds.log; exit 1)
	tail -1 $$(@D)/6_final.gds.log
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_back_end,$(level))))

# ============================================================================
# Partition views for the top
# ============================================================================

# Early views from placement, for a top that starts before the partitions
# are routed
define flow_abstract
abstract-$(1): $(call flow_results,$(1))/$(1).place.lef

$(call flow_results,$(1))/$(1).place.lef $(call flow_results,$(1))/$(1).place.lib &: \
    flow/abstract.tcl $(call flow_results,$(1))/2_place.odb
	$(call flow_env,$(1)) $(PNR) flow/abstract.tcl >$$(@D)/abstract.log 2>&1 \
	  || (tail -40 $$(@D)/abstract.log; exit 1)
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_abstract,$(level))))

# Routed views: a timing view for each corner in a session of its own, the
# abstract from the slow one, and the netlist and parasitics of the finish
define flow_view
$(call flow_results,$(1))/$(1)_$(2).lib $(if $(filter SS,$(2)),$(call flow_results,$(1))/$(1).lef) &: \
    flow/views.tcl flow/kit.tcl $(call flow_results,$(1))/6_final.odb
	$(call flow_env,$(1)) FLOW_CORNER=$(2) $(PNR) flow/views.tcl >$$(@D)/views_$(2).log 2>&1 \
	  || (tail -40 $$(@D)/views_$(2).log; exit 1)

endef

define flow_views
views-$(1): $(call flow_results,$(1))/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(call flow_results,$(1))/$(1)_$(corner).lib) \
  $(call flow_results,$(1))/$(1).v $(call flow_results,$(1))/$(1).spef

$(foreach corner,$(VIEW_CORNERS),$(call flow_view,$(1),$(corner)))

$(call flow_results,$(1))/$(1).v: $(call flow_results,$(1))/6_final.v
	cp $$< $$@

$(call flow_results,$(1))/$(1).spef: $(call flow_results,$(1))/6_final.spef
	cp $$< $$@
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_views,$(level))))
