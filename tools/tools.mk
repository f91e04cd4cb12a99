# ----------------------------------------------------------------------------
# tools.mk: tool commands of every flow step
# ----------------------------------------------------------------------------

# --- Commands for the flow scripts ------------------------------------------

# Each takes a script or job file as its last word
PNR    = laypnr -threads 4 -no_splash -exit
VIEWER = openroad -no_splash -exit
SIM    = poppy sim
EQUIV  = eqcheck --config

# The timing engine that sign-off runs, for steps that must pick the same
# reference registers as sign-off does; FLOW_THREADS sets its threads
TIMER  = openroad -no_init -no_splash -exit

# --- Layout hooks -----------------------------------------------------------

# Settings of the place-and-route tool's own, which OpenROAD has no command
# for. A flow step sources hooks/STEP.tcl where that file exists.
FLOW_HOOKS := $(abspath tools/hooks)
FLOW_HOOK_FILES := $(wildcard tools/hooks/*.tcl)
export FLOW_HOOKS

# --- Synthesis --------------------------------------------------------------

SYNTH        = gatesyn
SYNTH_LEVELS = lzd_lane lzd_transposer lzd_tile

# Sources of each level besides rtl/common; the tile reads the partitions'
# sources only to declare them as black boxes
SYNTH_SOURCES_lzd_lane       = rtl/lane
SYNTH_SOURCES_lzd_transposer = rtl/transposer
SYNTH_SOURCES_lzd_tile       = rtl/top rtl/lane rtl/transposer

# Top parameters as NAME=VALUE, for example LANE_PARAMETERS=IN_DEPTH=12
LANE_PARAMETERS ?=
SYNTH_PARAMETERS_lzd_lane = $(LANE_PARAMETERS)

# Slow Liberty and LEF views of the kit that synthesis and equivalence read
SYNTH_KIT = $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/, \
  lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2* lib/NLDM/fakeram_256x64.lib lib/NLDM/fakeregfile_128x64.lib \
  lef/asap7_tech_1x_201209.lef lef/asap7sc7p5t_28_*_1x_220121a.lef lef/fakeram_256x64.lef \
  lef/fakeregfile_128x64.lef))

synth_sources = $(foreach dir,$(SYNTH_SOURCES_$(1)) rtl/common,$(wildcard $(dir)/*.sv))

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS)) equiv-lzd_lane

synth: $(addprefix synth-,$(SYNTH_LEVELS))

# The stamps stand beside the level's folder, which every run clears
define synth_level
synth-$(1): $(SYNTH_DIR)/$(1)/$(1).v

$(SYNTH_DIR)/stamps/$(1): FORCE
	$$(call stamp,tools/synth.tcl $$(call sdc_inputs,constraints/$(1).func.sdc) $$(SYNTH_KIT) \
	  $$(call synth_sources,$(1)),SYNTH_PARAMETERS_$(1),SYNTH)

$(SYNTH_DIR)/$(1)/$(1).v: $(SYNTH_DIR)/stamps/$(1)
	rm -rf $(SYNTH_DIR)/$(1)
	mkdir -p $(SYNTH_DIR)/$(1)
	$(SYNTH) tools/synth.tcl $(1) $(SYNTH_DIR)/$(1) $(SYNTH_PARAMETERS_$(1)) \
	  > $(SYNTH_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/$(1)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/$(1)/summary.txt
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

# --- Equivalence ------------------------------------------------------------

# The checker refuses paths through links, and build is one. A proof that
# passes leaves eqcheck.pass, so it runs again only on new inputs.
EQUIV_LANE := $(SYNTH_DIR)/lzd_lane

equiv-lzd_lane: $(EQUIV_LANE)/eqcheck.pass

$(SYNTH_DIR)/stamps/equiv-lzd_lane: FORCE | $(EQUIV_LANE)/lzd_lane.v
	$(call stamp,tools/eqcheck_lane.yaml $(addprefix $(EQUIV_LANE)/,lzd_lane.v ref.v ref.v.boxes) \
	  --tree $(EQUIV_LANE)/hints $(SYNTH_KIT),,EQUIV)

$(EQUIV_LANE)/eqcheck.pass: $(SYNTH_DIR)/stamps/equiv-lzd_lane
	sed 's#$${FLOW_HOME}#$(FLOW_HOME)#g' tools/eqcheck_lane.yaml > $(SYNTH_DIR)/eqcheck_lane.yaml
	cd "$$(realpath $(SYNTH_DIR))" && $(EQUIV) eqcheck_lane.yaml > lzd_lane/eqcheck.out 2>&1; \
	  status=$$?; tail -1 lzd_lane/eqcheck.out; exit $$status
	tail -1 $(EQUIV_LANE)/eqcheck.out > $@

# The placed lane, with its scan chains, against the synthesized netlist,
# register by register; with equiv-lzd_lane (synthesized netlist against
# the RTL) this proves the placed netlist equal to the RTL. Both copies
# leave out scan_out, and the placed one drops its tap cells and its spare
# cells, which drive nothing but the next flop's scan input.
EQUIV_DIR    ?= build/equiv
EQUIV_PLACED := $(FLOW_ROOT)/lzd_lane/2_place.v

.PHONY: equiv-place-lzd_lane

equiv-place-lzd_lane: $(EQUIV_DIR)/lzd_lane/eqcheck.pass

$(EQUIV_DIR)/stamps/lzd_lane: FORCE | $(EQUIV_LANE)/eqcheck.pass $(EQUIV_PLACED)
	$(call stamp,tools/eqcheck_lane_place.yaml scripts/strip_netlist.py $(EQUIV_LANE)/lzd_lane.v \
	  $(EQUIV_PLACED) $(SYNTH_KIT),,EQUIV)

$(EQUIV_DIR)/lzd_lane/eqcheck.pass: $(EQUIV_DIR)/stamps/lzd_lane
	rm -rf $(EQUIV_DIR)/lzd_lane
	mkdir -p $(EQUIV_DIR)/lzd_lane
	python3 scripts/strip_netlist.py $(EQUIV_LANE)/lzd_lane.v $(EQUIV_DIR)/lzd_lane/synth.v \
	  --remove-port scan_out
	python3 scripts/strip_netlist.py $(EQUIV_PLACED) $(EQUIV_DIR)/lzd_lane/place.v \
	  --remove-port scan_out --drop-cells TAPCELL --drop-instances spare_
	sed 's#$${FLOW_HOME}#$(FLOW_HOME)#g' tools/eqcheck_lane_place.yaml > $(EQUIV_DIR)/eqcheck_lane_place.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) eqcheck_lane_place.yaml > lzd_lane/eqcheck.out 2>&1; \
	  status=$$?; tail -1 lzd_lane/eqcheck.out; exit $$status
	tail -1 $(EQUIV_DIR)/lzd_lane/eqcheck.out > $@
