# ----------------------------------------------------------------------------
# causes.mk: where the routed levels' standard cells and power go
# ----------------------------------------------------------------------------

# cell-causes-LEVEL compares the stage databases of a level's layout and
# times its final database on extracted parasitics (scripts/cell_causes.tcl),
# and writes its tables to $(CAUSES_DIR)/LEVEL/. power-parts-LEVEL splits
# the workload power of the level's sign-off run by those tables
# (scripts/power_parts.py). CAUSES_LAYOUTS holds the stage databases by
# level, CAUSES_SYNTH the synthesized netlists and CAUSES_SIGNOFF the
# sign-off runs. The stages are those whose databases the level's folder
# holds (5_eco only where there is one), unless CAUSES_STAGES_LEVEL lists
# them. Each corner's parasitics are the flow's 6_final.spef, unless
# CAUSES_SPEF_LEVEL_CORNER names another file. CAUSES_HOLD_MARGIN, in ps,
# replaces the hold_margin of flow/LEVEL.tcl, for layouts that an older
# flow built.

CAUSES_LAYOUTS ?= build/pnr
CAUSES_SIGNOFF ?= build/signoff
CAUSES_SYNTH   ?= $(or $(SYNTH_DIR),build/synth)
CAUSES_DIR     ?= build/causes
CAUSES_HOLD_MARGIN ?=
CAUSES_LEVELS  := lzd_lane lzd_transposer lzd_tile
CAUSES_CORNERS := SS FF

causes_results = $(CAUSES_LAYOUTS)/$(1)
causes_stages  = $(or $(CAUSES_STAGES_$(1)),1_floorplan 2_place 3_cts 4_route \
                   $(if $(wildcard $(call causes_results,$(1))/5_eco.odb),5_eco) 6_final)
causes_netlist = $(CAUSES_SYNTH)/$(1)/$(1).v
causes_sdc     = constraints/$(1).func.sdc
causes_spef    = $(or $(CAUSES_SPEF_$(1)_$(2)),$(call causes_results,$(1))/6_final.spef)
causes_blocks  = $(call flow_blocks,$(1))
causes_tables  = $(CAUSES_DIR)/$(1)/summary.tsv

# The kit, the history macro's edited view and the partitions' routed views
# that kit.tcl reads, the stage databases, and the logs that exist
causes_views  = $(CAUSES_LAYOUTS)/macros/fakeregfile_128x64.lef \
                $(foreach block,$(call causes_blocks,$(1)),$(CAUSES_LAYOUTS)/$(block)/$(block).lef \
                  $(foreach corner,$(CAUSES_CORNERS),$(CAUSES_LAYOUTS)/$(block)/$(block)_$(corner).lib))
causes_inputs = scripts/cell_causes.tcl flow/kit.tcl flow/$(1).tcl $(FLOW_KIT) $(call causes_views,$(1)) \
                $(foreach stage,$(call causes_stages,$(1)),$(call causes_results,$(1))/$(stage).odb) \
                $(wildcard $(foreach stage,$(call causes_stages,$(1)),$(call causes_results,$(1))/$(stage).log)) \
                $(call causes_netlist,$(1)) $(call sdc_inputs,$(call causes_sdc,$(1))) \
                $(sort $(foreach corner,$(CAUSES_CORNERS),$(call causes_spef,$(1),$(corner))))

# Environment of one run of cell_causes.tcl
define causes_env
FLOW_THREADS=4 \
FLOW_BLOCKS="$(call causes_blocks,$(1))" \
FLOW_BLOCK_VIEWS=routed \
FLOW_RESULTS=$(abspath $(call causes_results,$(1))) \
CAUSES_LEVEL=$(1) \
CAUSES_RESULTS=$(abspath $(call causes_results,$(1))) \
CAUSES_STAGES="$(strip $(call causes_stages,$(1)))" \
CAUSES_NETLIST=$(abspath $(call causes_netlist,$(1))) \
CAUSES_SDC=$(abspath $(call causes_sdc,$(1))) \
CAUSES_SPEF_SS=$(abspath $(call causes_spef,$(1),SS)) \
CAUSES_SPEF_FF=$(abspath $(call causes_spef,$(1),FF)) \
CAUSES_HOLD_MARGIN=$(CAUSES_HOLD_MARGIN) \
CAUSES_OUT=$(abspath $(CAUSES_DIR)/$(1))
endef

# Sign-off inputs of the power table: the level's instance table, report
# and limits, and at the tile each partition's own report
causes_block_reports = $(foreach block,$(call causes_blocks,$(1)),$(block)=$(CAUSES_SIGNOFF)/$(block)/report.json)
causes_power_inputs  = scripts/power_parts.py $(CAUSES_DIR)/$(1)/cells.tsv \
                       $(CAUSES_SIGNOFF)/$(1)/power/instances.tsv $(CAUSES_SIGNOFF)/$(1)/report.json \
                       signoff/$(1).limits.toml \
                       $(foreach block,$(call causes_blocks,$(1)),$(CAUSES_SIGNOFF)/$(block)/report.json)

.PHONY: cell-causes power-parts $(addprefix cell-causes-,$(CAUSES_LEVELS)) \
        $(addprefix power-parts-,$(CAUSES_LEVELS))

cell-causes: $(addprefix cell-causes-,$(CAUSES_LEVELS))

power-parts: $(addprefix power-parts-,$(CAUSES_LEVELS))

# ============================================================================
# Cells by cause
# ============================================================================

# Each run clears the level's folder, so no table of an earlier run is left
# beside those of a failed one
define causes_level
cell-causes-$(1): $(call causes_tables,$(1))

$(CAUSES_DIR)/stamps/$(1): FORCE
	$$(call stamp,$(call causes_inputs,$(1)),CAUSES_HOLD_MARGIN,PNR)

$(call causes_tables,$(1)): $(CAUSES_DIR)/stamps/$(1)
	rm -rf $(CAUSES_DIR)/$(1)
	mkdir -p $(CAUSES_DIR)/$(1)
	$(call causes_env,$(1)) $(PNR) scripts/cell_causes.tcl > $(CAUSES_DIR)/$(1)/cell_causes.log 2>&1 \
	  || { tail -20 $(CAUSES_DIR)/$(1)/cell_causes.log; exit 1; }
	test -s $$@ || { tail -20 $(CAUSES_DIR)/$(1)/cell_causes.log; exit 1; }
	tail -1 $(CAUSES_DIR)/$(1)/cell_causes.log

# ============================================================================
# Power by part
# ============================================================================

power-parts-$(1): $(CAUSES_DIR)/$(1)/power_parts.tsv

$(CAUSES_DIR)/stamps/power-$(1): FORCE | $(call causes_tables,$(1))
	$$(call stamp,$(call causes_power_inputs,$(1)))

$(CAUSES_DIR)/$(1)/power_parts.tsv: $(CAUSES_DIR)/stamps/power-$(1)
	python3 scripts/power_parts.py --instances $(CAUSES_SIGNOFF)/$(1)/power/instances.tsv \
	  --cells $(CAUSES_DIR)/$(1)/cells.tsv --report $(CAUSES_SIGNOFF)/$(1)/report.json \
	  --limits signoff/$(1).limits.toml $(addprefix --block ,$(call causes_block_reports,$(1))) \
	  --out $$@ | tee $(CAUSES_DIR)/$(1)/power_parts.txt
endef
$(foreach level,$(CAUSES_LEVELS),$(eval $(call causes_level,$(level))))
