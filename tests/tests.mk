# ----------------------------------------------------------------------------
# tests.mk: bank latency, four-state reset and scan shift runs
# ----------------------------------------------------------------------------

include tools/sim.mk

TESTS_DIR    := build/tests
TEST_SEED    ?= 1
TEST_STAGE   ?= 2_place
SCAN_LEVELS  := lzd_lane lzd_transposer lzd_tile
RESET_MODES  := core ring both

# Netlists of the netlist runs. The tile's may also be its synthesized one
# (build/synth/lzd_tile/lzd_tile.v), with the partitions' placed netlists.
TEST_NETLIST_lzd_lane       ?= $(FLOW_ROOT)/lzd_lane/$(TEST_STAGE).v
TEST_NETLIST_lzd_transposer ?= $(FLOW_ROOT)/lzd_transposer/$(TEST_STAGE).v
TEST_NETLIST_lzd_tile       ?= $(FLOW_ROOT)/lzd_tile/$(if $(filter 6_final,$(TEST_STAGE)),$(TILE_STAGE),$(TEST_STAGE)).v
TILE_NETLISTS = $(TEST_NETLIST_lzd_tile) $(TEST_NETLIST_lzd_lane) $(TEST_NETLIST_lzd_transposer)

.PHONY: check-latency-rtl check-latency-netlist check-reset-x check-tests-broken check-status \
        $(addprefix check-scan-,$(SCAN_LEVELS))

# ============================================================================
# Helpers
# ============================================================================

# Runs command $(1) with log $(2). It passes on exit 0 with a line that
# starts with $(3), and otherwise prints the log's errors and fails.
test_run = { $(1) > $(2) 2>&1 && grep -q '^$(3)' $(2); } \
  || { grep -e '^ERROR' -e 'FAIL' -e 'error:' $(2) | head -20; echo "failed: $(2)"; false; }

# Fails at once when a netlist or chain report is missing
test_inputs = for file in $(1); do \
  [ -f $$file ] || { echo "missing $$file, which the layout flow writes"; exit 1; }; done

# A run's stamp holds its file lists and the files that they name, the
# netlists, the seed and the simulator's command. A run that passes leaves
# its result file, and runs again only on new inputs.
TEST_STAMPS := $(TESTS_DIR)/stamps
test_stamp  = $(call stamp,$(1),TEST_SEED $(2),SIM)

# ============================================================================
# Cell models
# ============================================================================

# The kit models its RVT cells only. LVT and SLVT cells have the same
# functions under other suffixes, so renamed copies stand in for them.
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_LIST       := $(TESTS_DIR)/cells/cells.f

$(TEST_STAMPS)/cells: FORCE
	$(call stamp,$(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v) $(KIT_CELL_MODELS)/empty.v)

$(CELL_LIST): $(TEST_STAMPS)/cells
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
	  echo $$file >> $@.part; \
	  for vt in L SL; do \
	    copy=$(@D)/$$(basename $$file | sed "s/_RVT_/_$${vt}VT_/"); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $$copy; \
	    echo $$copy >> $@.part; \
	  done; \
	done
	echo $(KIT_CELL_MODELS)/empty.v >> $@.part
	mv $@.part $@

# ============================================================================
# Read latency of every bank
# ============================================================================

LATENCY_DIR := $(TESTS_DIR)/latency

# Rows of the bench's table: bank, half, pair, reads, port and register cycles
latency_table = awk 'BEGIN { print "\# bank  half  pair  port_cycles  register_cycles" } \
  NF == 6 && $$1 ~ /^[0-9]+$$/ && $$4 ~ /^[0-9]+$$/ \
  { printf "%6d  %4d  %4d  %11d  %15d\n", $$1, $$2, $$3, $$5, $$6 }' $(1) > $(2)

check-latency-rtl: $(LATENCY_DIR)/rtl/banks.txt
	tail -1 $(LATENCY_DIR)/rtl/sim.log

$(TEST_STAMPS)/latency-rtl: FORCE
	$(call test_stamp,--list tests/latency/rtl.f,SIM_RTL)

$(LATENCY_DIR)/rtl/banks.txt: $(TEST_STAMPS)/latency-rtl
	mkdir -p $(LATENCY_DIR)/rtl
	$(call test_run,$(call SIM_RTL,tests/latency/rtl.f,lzd_latency_tb,$(TEST_SEED)),$(LATENCY_DIR)/rtl/sim.log,LATENCY PASS)
	$(call latency_table,$(LATENCY_DIR)/rtl/sim.log,$@)

# The bank table takes both runs, counted from request register to data register
check-latency-netlist: check-latency-rtl $(LATENCY_DIR)/banks.txt
	tail -1 $(LATENCY_DIR)/netlist/sim.log

$(TEST_STAMPS)/latency-netlist: FORCE | $(CELL_LIST) $(LATENCY_DIR)/rtl/banks.txt
	$(call test_inputs,$(TILE_NETLISTS))
	$(call test_stamp,--list $(CELL_LIST) --list tests/latency/netlist.f $(TILE_NETLISTS) \
	  $(LATENCY_DIR)/rtl/banks.txt,SIM_NETLIST)

$(LATENCY_DIR)/banks.txt: $(TEST_STAMPS)/latency-netlist
	mkdir -p $(LATENCY_DIR)/netlist
	$(call test_run,$(call SIM_NETLIST,$(CELL_LIST) tests/latency/netlist.f,lzd_latency_tb,$(TEST_SEED)) \
	  $(TILE_NETLISTS),$(LATENCY_DIR)/netlist/sim.log,LATENCY PASS)
	$(call latency_table,$(LATENCY_DIR)/netlist/sim.log,$(LATENCY_DIR)/netlist/banks.txt)
	{ echo "# cycles from request register to data register"; \
	  echo "# netlists: $(TILE_NETLISTS)"; \
	  echo "# bank  rtl_cycles  netlist_cycles"; \
	  awk 'FNR == NR && !/^#/ { rtl[$$1] = $$5; next } \
	    !/^#/ { printf "%6d  %10d  %14d\n", $$1, rtl[$$1], $$5 }' \
	    $(LATENCY_DIR)/rtl/banks.txt $(LATENCY_DIR)/netlist/banks.txt; } > $@

# ============================================================================
# Four-state reset
# ============================================================================

RESET_DIR := $(TESTS_DIR)/reset_x

# Every mode on RTL and on the netlists; all of them run before it fails
check-reset-x: $(RESET_DIR)/results.txt
	cat $<

$(TEST_STAMPS)/reset-x: FORCE | $(CELL_LIST)
	$(call test_inputs,$(TILE_NETLISTS))
	$(call test_stamp,--list tests/reset_x/rtl.f --list tests/reset_x/netlist.f --list $(CELL_LIST) \
	  $(TILE_NETLISTS),SIM_RTL SIM_NETLIST RESET_MODES)

$(RESET_DIR)/results.txt: $(TEST_STAMPS)/reset-x
	mkdir -p $(RESET_DIR)/rtl $(RESET_DIR)/netlist
	failed=0; \
	for mode in $(RESET_MODES); do \
	  $(call test_run,$(call SIM_RTL,tests/reset_x/rtl.f,lzd_reset_x_tb,$(TEST_SEED)) +mode=$$mode,$(RESET_DIR)/rtl/$$mode.log,RESET X PASS) \
	    || failed=1; \
	  $(call test_run,$(call SIM_NETLIST,$(CELL_LIST) tests/reset_x/netlist.f,lzd_reset_x_tb,$(TEST_SEED)) \
	    $(TILE_NETLISTS) +mode=$$mode,$(RESET_DIR)/netlist/$$mode.log,RESET X PASS) || failed=1; \
	done; \
	grep -H -e '^RESET X' -e ' unknown at [0-9]* [a-z_]* edges' $(RESET_DIR)/rtl/*.log $(RESET_DIR)/netlist/*.log \
	  > $@.part; \
	if [ $$failed = 0 ]; then mv $@.part $@; else cat $@.part; exit 1; fi

# ============================================================================
# Scan shift
# ============================================================================

SCAN_DIR := $(TESTS_DIR)/scan

scan_chains = $(FLOW_ROOT)/$(1)/scan_chains.txt

SCAN_LIST_lzd_lane       = tests/scan/lane.f
SCAN_LIST_lzd_transposer = tests/scan/transposer.f
SCAN_LIST_lzd_tile       = tests/scan/tile.f
SCAN_TOP_lzd_lane        = lzd_scan_lane_tb
SCAN_TOP_lzd_transposer  = lzd_scan_transposer_tb
SCAN_TOP_lzd_tile        = lzd_scan_tile_tb

SCAN_NETLISTS_lzd_lane       = $(TEST_NETLIST_lzd_lane)
SCAN_NETLISTS_lzd_transposer = $(TEST_NETLIST_lzd_transposer)
SCAN_NETLISTS_lzd_tile       = $(TILE_NETLISTS)

SCAN_ARGS_lzd_lane       = +chains=$(call scan_chains,lzd_lane)
SCAN_ARGS_lzd_transposer = +chains=$(call scan_chains,lzd_transposer)
SCAN_ARGS_lzd_tile       = +lane_chains=$(call scan_chains,lzd_lane) \
                           +transposer_chains=$(call scan_chains,lzd_transposer) \
                           +tile_chains=$(call scan_chains,lzd_tile)

SCAN_REPORTS_lzd_lane       = $(call scan_chains,lzd_lane)
SCAN_REPORTS_lzd_transposer = $(call scan_chains,lzd_transposer)
SCAN_REPORTS_lzd_tile       = $(foreach level,$(SCAN_LEVELS),$(call scan_chains,$(level)))

define scan_level
check-scan-$(1): $(SCAN_DIR)/$(1)/chains.txt
	cat $$<

$(TEST_STAMPS)/scan-$(1): FORCE | $(CELL_LIST)
	$$(call test_inputs,$(SCAN_NETLISTS_$(1)) $(SCAN_REPORTS_$(1)))
	$$(call test_stamp,--list $(SCAN_LIST_$(1)) --list $(CELL_LIST) $(SCAN_NETLISTS_$(1)) \
	  $(SCAN_REPORTS_$(1)),SIM_NETLIST)

$(SCAN_DIR)/$(1)/chains.txt: $(TEST_STAMPS)/scan-$(1)
	mkdir -p $(SCAN_DIR)/$(1)
	$$(call test_run,$$(call SIM_NETLIST,$(CELL_LIST) $(SCAN_LIST_$(1)),$(SCAN_TOP_$(1)),$(TEST_SEED)) \
	  $(SCAN_NETLISTS_$(1)) $(SCAN_ARGS_$(1)),$(SCAN_DIR)/$(1)/sim.log,SCAN PASS)
	grep -A 20 '^chain ' $(SCAN_DIR)/$(1)/sim.log | grep -v '^SCAN' > $$@
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level,$(level))))

# ============================================================================
# Error status probes
# ============================================================================

# The tile bench's malformed run inside lzd_status_tb, which reads and
# deposits registers of the ring node, in Verilator and in the four-state
# simulator. Sign-off's bench may not reach inside the tile, so these
# checks run here.
STATUS_DIR   := $(TESTS_DIR)/status
STATUS_ARGS  := +test=malformed +probe +period_ns=1.0
VERILATOR    ?= verilator

# The bench's C++ is split and built at -O1, since one large file at the
# default -Os took over 40 minutes to compile
STATUS_VERILATOR := --binary --timing -Wno-fatal --output-split-cfuncs 1000 --output-groups 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0"

check-status: $(STATUS_DIR)/results.txt
	cat $<

$(TEST_STAMPS)/status: FORCE
	$(call test_stamp,--list tb/files.f tb/lzd_status_tb.sv,SIM_RTL STATUS_ARGS STATUS_VERILATOR,VERILATOR)

$(STATUS_DIR)/results.txt: $(TEST_STAMPS)/status
	rm -rf $(STATUS_DIR)
	mkdir -p $(STATUS_DIR)
	$(VERILATOR) $(STATUS_VERILATOR) -j $(SIM_THREADS) -f tb/files.f tb/lzd_status_tb.sv \
	  --top-module lzd_status_tb -Mdir $(STATUS_DIR)/obj > $(STATUS_DIR)/build.log 2>&1 \
	  || { tail -20 $(STATUS_DIR)/build.log; exit 1; }
	failed=0; \
	$(call test_run,$(STATUS_DIR)/obj/Vlzd_status_tb $(STATUS_ARGS),$(STATUS_DIR)/verilator.log,BENCH PASS) \
	  || failed=1; \
	$(call test_run,$(call SIM_RTL,tb/files.f,lzd_status_tb,$(TEST_SEED)) tb/lzd_status_tb.sv $(STATUS_ARGS),$(STATUS_DIR)/four_state.log,BENCH PASS) \
	  || failed=1; \
	grep -H -e '^BENCH' -e 'same-edge races' $(STATUS_DIR)/*.log > $@.part; \
	if [ $$failed = 0 ]; then mv $@.part $@; else cat $@.part; exit 1; fi

# ============================================================================
# Broken inputs
# ============================================================================

# Each check must fail here: the latency bench told to expect 7 cycles, the
# RTL with the reset of out_tlast removed, and the lane with one chain link
# cut. The target fails if one of them passes.
BROKEN_DIR := $(TESTS_DIR)/broken

check-tests-broken: $(BROKEN_DIR)/verdict.txt
	cat $<

$(TEST_STAMPS)/broken: FORCE | $(CELL_LIST)
	$(call test_inputs,$(TEST_NETLIST_lzd_lane) $(call scan_chains,lzd_lane))
	$(call test_stamp,--list tests/latency/rtl.f --list tests/reset_x/rtl.f --list tests/scan/lane.f \
	  --list $(CELL_LIST) scripts/cut_scan_link.py $(TEST_NETLIST_lzd_lane) \
	  $(call scan_chains,lzd_lane),SIM_RTL SIM_NETLIST)

$(BROKEN_DIR)/verdict.txt: $(TEST_STAMPS)/broken
	rm -rf $(BROKEN_DIR)
	mkdir -p $(BROKEN_DIR)
	if $(call SIM_RTL,tests/latency/rtl.f,lzd_latency_tb,$(TEST_SEED)) +latency=7 \
	    > $(BROKEN_DIR)/latency.log 2>&1; then \
	  echo "the latency run passed with 7 cycles expected"; exit 1; fi
	grep -m 1 'banks do not read' $(BROKEN_DIR)/latency.log
	sed '/if (rst) begin/{n;/out_tlast <= /d}' rtl/transposer/lzd_tp_out.sv > $(BROKEN_DIR)/lzd_tp_out.sv
	! cmp -s rtl/transposer/lzd_tp_out.sv $(BROKEN_DIR)/lzd_tp_out.sv
	sed 's#^rtl/transposer/lzd_tp_out.sv#$(BROKEN_DIR)/lzd_tp_out.sv#' tests/reset_x/rtl.f > $(BROKEN_DIR)/reset_x.f
	if $(call SIM_RTL,$(BROKEN_DIR)/reset_x.f,lzd_reset_x_tb,$(TEST_SEED)) +mode=core \
	    > $(BROKEN_DIR)/reset_x.log 2>&1; then \
	  echo "the reset run passed without the reset of out_tlast"; exit 1; fi
	grep -m 1 'out_tlast is unknown' $(BROKEN_DIR)/reset_x.log
	python3 scripts/cut_scan_link.py $(TEST_NETLIST_lzd_lane) $(call scan_chains,lzd_lane) \
	  $(BROKEN_DIR)/lzd_lane.v --chain 1 --position 700
	if $(call SIM_NETLIST,$(CELL_LIST) tests/scan/lane.f,lzd_scan_lane_tb,$(TEST_SEED)) \
	    $(BROKEN_DIR)/lzd_lane.v +chains=$(call scan_chains,lzd_lane) > $(BROKEN_DIR)/scan.log 2>&1; then \
	  echo "the scan run passed with a cut chain"; exit 1; fi
	grep -m 1 'does not return the pattern' $(BROKEN_DIR)/scan.log
	echo "every check failed on its broken input" > $@
