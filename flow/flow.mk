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
BLOCK_VIEWS     ?= routed
ECO_LEVELS      ?= lzd_tile lzd_transposer lzd_lane
VIEW_CORNERS    := SS TT FF
GDS_MERGE       ?= klayout -zz -r scripts/merge_gds.py
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7

export FLOW_THREADS

flow_results  = $(FLOW_ROOT)/$(1)
flow_stamp    = $(FLOW_ROOT)/$(1)/stamps/$(2)
flow_netlist  = $(or $(NETLIST_$(1)),$(SYNTH_DIR)/$(1)/$(1).v)
flow_sdc      = $(or $(SDC_$(1)),constraints/$(1).func.sdc)
flow_blocks   = $(if $(filter lzd_tile,$(1)),$(FLOW_PARTITIONS))
flow_routed   = $(call flow_results,$(1))/$(if $(filter $(1),$(ECO_LEVELS)),5_eco,4_route).odb
flow_settings = $(wildcard $(foreach level,$(1) $(call flow_blocks,$(1)),flow/$(level).*))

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

MACRO_LEFS := $(FLOW_ROOT)/macros/fakeregfile_128x64.lef

# ============================================================================
# Stage inputs
# ============================================================================

# Kit files that the scripts read
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_LIBS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*) \
            $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram_256x64.lib fakeregfile_128x64.lib)
FLOW_KIT := $(KIT_LEFS) $(KIT_LIBS) \
            $(addprefix $(PLATFORM_DIR)/,setRC.tcl openRoad/make_tracks.tcl rcx_patterns.rules)

# A stage's stamp holds the content of its scripts, the kit, the level's
# settings, its netlist or SDC, the partitions' views at the top and the
# database before it, with the tool and the thread count. The stamp waits
# for the files that earlier rules write.
flow_views_of = $(foreach block,$(call flow_blocks,$(1)),$(call flow_block_views,$(block)))
flow_kit_of   = flow/kit.tcl $(MACRO_LEFS) $(FLOW_KIT) $(FLOW_HOOK_FILES) $(call flow_views_of,$(1))
flow_options  = FLOW_THREADS $(if $(call flow_blocks,$(1)),BLOCK_VIEWS)

# $(call flow_stage_stamp,LEVEL,STAGE,SCRIPTS,DATABASES)
define flow_stage_stamp
$(call flow_stamp,$(1),$(2)): FORCE | $(4) $(MACRO_LEFS) $(call flow_views_of,$(1))
	$$(call stamp,$(3) $$(call flow_kit_of,$(1)) $$(call flow_settings,$(1)) \
	  $$(call sdc_inputs,$(call flow_sdc,$(1))) $(4),$(call flow_options,$(1)),PNR)
endef

.PHONY: $(addprefix floorplan-,$(FLOW_LEVELS)) $(addprefix place-,$(FLOW_LEVELS)) \
        $(addprefix cts-,$(FLOW_LEVELS)) $(addprefix route-,$(FLOW_LEVELS)) \
        $(addprefix eco-,$(FLOW_LEVELS)) $(addprefix final-,$(FLOW_LEVELS)) \
        $(addprefix abstract-,$(FLOW_PARTITIONS)) $(addprefix views-,$(FLOW_PARTITIONS)) \
        $(addprefix picture-,$(FLOW_LEVELS)) $(addprefix picture-final-,$(FLOW_LEVELS)) \
        $(addprefix check-floorplan-,$(FLOW_LEVELS)) $(addprefix check-place-,$(FLOW_LEVELS))

# ============================================================================
# Stages
# ============================================================================

# The history macro's view with its M4 obstruction widened to the pin edge
MACRO_LEF_EDIT := s/^\( *RECT\) 0\.1 0 8\.260 33\.600 ;/\1 0 0 8.360 33.600 ;/

$(FLOW_ROOT)/macros/fakeregfile_128x64.lef: $(FLOW_ROOT)/macros/stamps/fakeregfile_128x64.lef
	sed '$(MACRO_LEF_EDIT)' $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef > $@
	grep -q "RECT 0 0 8.360 33.600 ;" $@

$(FLOW_ROOT)/macros/stamps/fakeregfile_128x64.lef: FORCE
	$(call stamp,$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,MACRO_LEF_EDIT)

define flow_level
floorplan-$(1): $(call flow_results,$(1))/1_floorplan.odb
place-$(1): $(call flow_results,$(1))/2_place.odb
picture-$(1): $(call flow_results,$(1))/place.png
picture-final-$(1): $(call flow_results,$(1))/6_final.png

check-place-$(1): flow/check.tcl $(call flow_results,$(1))/2_place.odb
	$(call flow_env,$(1)) $(PNR) flow/check.tcl >$(call flow_results,$(1))/check.log 2>&1 \
	  || (grep -e FAULT -e Warning -e "^  " $(call flow_results,$(1))/check.log | head -40; exit 1)
	tail -1 $(call flow_results,$(1))/check.log

check-floorplan-$(1): $(call flow_results,$(1))/2_place.def
	python3 scripts/check_floorplan.py --level $(1) --def $$< --settings flow/$(1).tcl \
	  $(foreach block,$(call flow_blocks,$(1)),--lef $(call flow_block_lef,$(block)))

$(call flow_stage_stamp,$(1),1_floorplan,flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl,$(call flow_netlist,$(1)))

$(addprefix $(call flow_results,$(1))/1_floorplan.,odb def) &: $(call flow_stamp,$(1),1_floorplan)
	mkdir -p $$(@D)
	$(call flow_env,$(1)) $(PNR) flow/floorplan.tcl >$$(@D)/1_floorplan.log 2>&1 \
	  || (tail -40 $$(@D)/1_floorplan.log; exit 1)

$(call flow_stage_stamp,$(1),2_place,flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl,$(call flow_results,$(1))/1_floorplan.odb)

$(addprefix $(call flow_results,$(1))/,2_place.odb 2_place.def 2_place.v scan_chains.txt) &: \
    $(call flow_stamp,$(1),2_place)
	$(call flow_env,$(1)) $(PNR) flow/place.tcl >$$(@D)/2_place.log 2>&1 \
	  || (tail -40 $$(@D)/2_place.log; exit 1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# ============================================================================
# Clock tree, routing and finish
# ============================================================================

# Standard cells take their layouts from the kit, partitions from their own
# final GDS, and the SRAMs, which the kit ships without layout, stay black
# boxes. A partition's GDS is streamed again only when its own inputs
# change, since the top's sign-off compares it with the one that the
# partition's run judged. $(call flow_gds,LEVEL,STAGE) streams STAGE.def
# with the partitions' final GDS.
define flow_gds
$(call flow_stamp,$(1),$(2).gds): FORCE | $(call flow_results,$(1))/$(2).def $(MACRO_LEFS) \
    $(foreach block,$(call flow_blocks,$(1)),$(call flow_results,$(block))/6_final.gds $(call flow_block_lef,$(block)))
	$$(call stamp,scripts/merge_gds.py $(call flow_results,$(1))/$(2).def $(MACRO_LEFS) $$(KIT_LEFS) \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  $(foreach block,$(call flow_blocks,$(1)),$(call flow_results,$(block))/6_final.gds $(call flow_block_lef,$(block))),,GDS_MERGE)

$(call flow_results,$(1))/$(2).gds: $(call flow_stamp,$(1),$(2).gds)
	$(GDS_MERGE) -rd def=$(call flow_results,$(1))/$(2).def -rd out=$$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="fakeram.*|fakeregfile.*" \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(abspath $(MACRO_LEFS)) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    $(foreach block,$(call flow_blocks,$(1)),$(abspath $(call flow_block_lef,$(block))))" \
	  -rd gds="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    $(foreach block,$(call flow_blocks,$(1)),$(abspath $(call flow_results,$(block))/6_final.gds))" \
	  >$$(@D)/$(2).gds.log 2>&1 || (tail -20 $$(@D)/$(2).gds.log; exit 1)
	tail -1 $$(@D)/$(2).gds.log
endef

# Each stage reads the database of the one before it and writes its own,
# so a changed script or setting restarts the flow at its stage.
define flow_back_end
cts-$(1): $(call flow_results,$(1))/3_cts.odb
route-$(1): $(call flow_results,$(1))/4_route.odb
eco-$(1): $(call flow_results,$(1))/5_eco.odb
final-$(1): $(call flow_results,$(1))/6_final.gds

$(call flow_stage_stamp,$(1),3_cts,flow/cts.tcl flow/report.tcl,$(call flow_results,$(1))/2_place.odb)

$(addprefix $(call flow_results,$(1))/3_cts.,odb def) &: $(call flow_stamp,$(1),3_cts)
	$(call flow_env,$(1)) $(PNR) flow/cts.tcl >$$(@D)/3_cts.log 2>&1 \
	  || (tail -40 $$(@D)/3_cts.log; exit 1)
	cat $$(@D)/3_cts.summary.txt

$(call flow_stage_stamp,$(1),4_route,flow/route.tcl flow/routing.tcl flow/report.tcl,$(call flow_results,$(1))/3_cts.odb)

$(addprefix $(call flow_results,$(1))/4_route.,odb def drc.rpt) &: $(call flow_stamp,$(1),4_route)
	$(call flow_env,$(1)) $(PNR) flow/route.tcl >$$(@D)/4_route.log 2>&1 \
	  || (tail -40 $$(@D)/4_route.log; exit 1)
	cat $$(@D)/4_route.summary.txt

$(call flow_stage_stamp,$(1),5_eco,flow/eco.tcl flow/routing.tcl flow/report.tcl,$(addprefix $(call flow_results,$(1))/4_route.,odb drc.rpt))

$(call flow_results,$(1))/5_eco.odb: $(call flow_stamp,$(1),5_eco)
	$(call flow_env,$(1)) $(PNR) flow/eco.tcl >$$(@D)/5_eco.log 2>&1 \
	  || (tail -40 $$(@D)/5_eco.log; exit 1)
	cat $$(@D)/5_eco.summary.txt

$(call flow_stage_stamp,$(1),6_final,flow/finish.tcl flow/report.tcl,$(call flow_routed,$(1)))

$(addprefix $(call flow_results,$(1))/6_final.,odb def v spef) &: $(call flow_stamp,$(1),6_final)
	$(call flow_env,$(1)) $(PNR) flow/finish.tcl >$$(@D)/6_final.log 2>&1 \
	  || (tail -40 $$(@D)/6_final.log; exit 1)
	cat $$(@D)/6_final.summary.txt

$(call flow_gds,$(1),6_final)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_back_end,$(level))))

# ============================================================================
# Pictures
# ============================================================================

FLOW_PICTURES := 1_floorplan 2_place 3_cts 4_route 6_final

# $(call flow_picture,LEVEL,STAGE)
define flow_picture
$(call flow_stamp,$(1),$(2).png): FORCE | $(call flow_results,$(1))/$(2).def $(MACRO_LEFS) \
    $(foreach block,$(call flow_blocks,$(1)),$(call flow_block_lef,$(block)))
	$$(call stamp,flow/picture.tcl flow/kit.tcl $(MACRO_LEFS) $$(KIT_LEFS) $(call flow_results,$(1))/$(2).def \
	  $(foreach block,$(call flow_blocks,$(1)),$(call flow_block_lef,$(block))),,VIEWER)

$(call flow_results,$(1))/$(2).png: $(call flow_stamp,$(1),$(2).png)
	$(call flow_env,$(1)) FLOW_PICTURE_STAGE=$(2) QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl \
	  >$$(@D)/picture_$(2).log 2>&1 || (tail -40 $$(@D)/picture_$(2).log; exit 1)

endef

define flow_place_picture
$(call flow_stamp,$(1),place.png): FORCE | $(call flow_results,$(1))/2_place.png
	$$(call stamp,$(call flow_results,$(1))/2_place.png)

$(call flow_results,$(1))/place.png: $(call flow_stamp,$(1),place.png)
	cp $(call flow_results,$(1))/2_place.png $$@
endef

$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_PICTURES),$(eval $(call flow_picture,$(level),$(stage)))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_place_picture,$(level))))

# ============================================================================
# Partition views for the top
# ============================================================================

# Early views from placement, for a top that starts before the partitions
# are routed
define flow_abstract
abstract-$(1): $(call flow_results,$(1))/$(1).place.lef

$(call flow_stamp,$(1),abstract): FORCE | $(call flow_results,$(1))/2_place.odb $(MACRO_LEFS)
	$$(call stamp,flow/abstract.tcl $$(call flow_kit_of,$(1)) $$(call sdc_inputs,$(call flow_sdc,$(1))) \
	  $(call flow_results,$(1))/2_place.odb,FLOW_THREADS,PNR)

$(addprefix $(call flow_results,$(1))/$(1).place.,lef lib) &: $(call flow_stamp,$(1),abstract)
	$(call flow_env,$(1)) $(PNR) flow/abstract.tcl >$$(@D)/abstract.log 2>&1 \
	  || (tail -40 $$(@D)/abstract.log; exit 1)
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_abstract,$(level))))

# Routed views: a timing view for each corner in a session of its own, the
# abstract from the slow one, and the netlist and parasitics of the finish
define flow_view
$(call flow_stamp,$(1),views_$(2)): FORCE | $(addprefix $(call flow_results,$(1))/6_final.,odb spef) $(MACRO_LEFS)
	$$(call stamp,flow/views.tcl $$(call flow_kit_of,$(1)) $$(call sdc_inputs,$(call flow_sdc,$(1))) \
	  $(addprefix $(call flow_results,$(1))/6_final.,odb spef),FLOW_THREADS,PNR)

$(call flow_results,$(1))/$(1)_$(2).lib $(if $(filter SS,$(2)),$(call flow_results,$(1))/$(1).lef) &: \
    $(call flow_stamp,$(1),views_$(2))
	$(call flow_env,$(1)) FLOW_CORNER=$(2) $(PNR) flow/views.tcl >$$(@D)/views_$(2).log 2>&1 \
	  || (tail -40 $$(@D)/views_$(2).log; exit 1)

endef

# The netlist and parasitics of the finish under the partition's name
define flow_copy
$(call flow_stamp,$(1),$(1).$(2)): FORCE | $(call flow_results,$(1))/6_final.$(2)
	$$(call stamp,$(call flow_results,$(1))/6_final.$(2))

$(call flow_results,$(1))/$(1).$(2): $(call flow_stamp,$(1),$(1).$(2))
	cp $(call flow_results,$(1))/6_final.$(2) $$@

endef

define flow_views
views-$(1): $(call flow_results,$(1))/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(call flow_results,$(1))/$(1)_$(corner).lib) \
  $(call flow_results,$(1))/$(1).v $(call flow_results,$(1))/$(1).spef

$(foreach corner,$(VIEW_CORNERS),$(call flow_view,$(1),$(corner)))
$(foreach kind,v spef,$(call flow_copy,$(1),$(kind)))
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_views,$(level))))
