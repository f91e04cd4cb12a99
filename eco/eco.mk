# ----------------------------------------------------------------------------
# eco.mk: metal-only change of the tile on its routed base
# ----------------------------------------------------------------------------

# TILE_ECO names the change in eco/ that the tile's release carries, or is
# empty. The frozen sources stay as they are and build the base; the
# change's patch (eco/NAME.patch) is applied to a copy, which synthesis and
# sign-off read, and its script (eco/NAME.tcl) rewires spares on the
# tile's routed base.
ECO_DIR     ?= build/eco
ECO_SOURCE  := $(ECO_DIR)/src
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_PATCH    = eco/$(TILE_ECO).patch
ECO_RESULTS := $(FLOW_ROOT)/lzd_tile
ECO_FILES   := $(shell git ls-files 2>/dev/null)

# Metal and cut layers that a change may alter, from the vias onto the
# cells' M1 pins up; the others are held by the frozen check of sign-off
ECO_LAYERS  := M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6

.PHONY: eco-source eco-synth eco-lzd_tile

ifneq ($(TILE_ECO),)

eco-source: $(ECO_DIR)/design.json
eco-synth: $(ECO_SYNTH)/lzd_tile/lzd_tile.v
eco-lzd_tile: $(ECO_RESULTS)/7_eco.gds

# ============================================================================
# Patched sources and their synthesis
# ============================================================================

$(ECO_DIR)/stamps/source: FORCE
	$(call stamp,$(ECO_PATCH) eco/design_json.py $(ECO_FILES),TILE_ECO)

$(ECO_DIR)/design.json: $(ECO_DIR)/stamps/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	printf '%s\0' $(ECO_FILES) | rsync -a --from0 --files-from=- ./ $(ECO_SOURCE)/
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 eco/design_json.py --source $(ECO_SOURCE) --patch $(ECO_PATCH) > $@

# The copy's own rules synthesize it, with their content stamps
$(ECO_SYNTH)/lzd_tile/lzd_tile.v: $(ECO_DIR)/design.json FORCE
	+$(MAKE) -C $(ECO_SOURCE) --no-print-directory SYNTH_DIR=$(abspath $(ECO_SYNTH)) \
	  $(abspath $(ECO_SYNTH))/lzd_tile/lzd_tile.v

# ============================================================================
# Change on the routed base
# ============================================================================

# The stage starts only from the released base, which every level's
# fingerprint must show
$(eval $(call flow_stage_stamp,lzd_tile,7_eco,eco/$(TILE_ECO).tcl flow/report.tcl flow/routing.tcl,$(ECO_RESULTS)/6_final.odb))

$(addprefix $(ECO_RESULTS)/7_eco.,odb def v spef) &: $(call flow_stamp,lzd_tile,7_eco) \
    | $(foreach level,$(FLOW_PARTITIONS),$(call flow_results,$(level))/6_final.gds)
	$(foreach level,$(FLOW_LEVELS),$(call base_check,$(level),$(call flow_results,$(level))/6_final.def) \
	  --check $(call base_record,$(level)) &&) true
	$(call flow_env,lzd_tile) $(PNR) eco/$(TILE_ECO).tcl > $(ECO_RESULTS)/7_eco.log 2>&1 \
	  || (tail -40 $(ECO_RESULTS)/7_eco.log; exit 1)
	cat $(ECO_RESULTS)/7_eco.summary.txt
	python3 eco/wire_layers.py $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/7_eco.def \
	  --allowed $(ECO_LAYERS) | tee $(ECO_RESULTS)/7_eco.layers.txt

$(eval $(call flow_gds,lzd_tile,7_eco))

endif
