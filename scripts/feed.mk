# ----------------------------------------------------------------------------
# feed.mk: partition drop fed at the top's M7 straps
# ----------------------------------------------------------------------------

FEED_DIR        ?= build/feed
FEED_LAYOUTS    ?= $(or $(FLOW_ROOT),build/pnr)
SIGNOFF_ROOT    ?= build/signoff
FEED_CORES      ?= 4
FEED_TOP        := lzd_tile
FEED_LANES      := u_lane0 u_lane1 u_lane2 u_lane3
FEED_PLACEMENTS := $(FEED_LANES) u_transposer

# Feed points of every placement, written into the folder $(1)
feed_sources = python3 scripts/partition_feed.py --def $(FEED_LAYOUTS)/$(FEED_TOP)/6_final.def \
  --lef $(FEED_LAYOUTS)/lzd_lane/lzd_lane.lef \
  --lef $(FEED_LAYOUTS)/lzd_transposer/lzd_transposer.lef \
  $(addprefix --instance ,$(FEED_PLACEMENTS)) --out-dir $(1)

.PHONY: feed-sources check-feed ir-feed ir-feed-sum

# ============================================================================
# Feed points
# ============================================================================

feed-sources:
	mkdir -p signoff/feed
	$(call feed_sources,signoff/feed)

# The placement runs take their feed from committed files, which must
# still match the vias of the routed tile
check-feed:
	rm -rf $(FEED_DIR)/sources
	mkdir -p $(FEED_DIR)/sources
	$(call feed_sources,$(FEED_DIR)/sources)
	status=0; \
	for placement in $(FEED_PLACEMENTS); do \
	  diff signoff/feed/$$placement.sources.toml $(FEED_DIR)/sources/$$placement.sources.toml \
	    || { echo "partition feed: FAIL, signoff/feed/$$placement.sources.toml is stale"; status=1; }; \
	done; \
	test $$status = 0 && echo "partition feed: PASS"; \
	exit $$status

# ============================================================================
# Drop of each placement and the sums
# ============================================================================

# Each placement's run has its own output folder, and make -j runs them
# side by side. A failed run leaves its report, which the sum then fails.
ir-feed: $(addprefix ir-feed-,$(FEED_PLACEMENTS))

define feed_placement
.PHONY: ir-feed-$(1)
ir-feed-$(1): check-feed
	mkdir -p $(FEED_DIR)/signoff
	start=$$$$(date +%s); status=0; \
	signoff run signoff/feed/$(1).toml --only ir -j $(FEED_CORES) \
	  --out $(FEED_DIR)/signoff/$(1) > $(FEED_DIR)/$(1).log 2>&1 || status=1; \
	echo "$(1), $$$$(( $$$$(date +%s) - start )) s"; \
	grep -h -e '^[A-Z]* *ir ' -e '^SIGNOFF' $(FEED_DIR)/$(1).log | sed 's/; not run: .*//' \
	  || tail -5 $(FEED_DIR)/$(1).log; \
	exit $$$$status
endef
$(foreach placement,$(FEED_PLACEMENTS),$(eval $(call feed_placement,$(placement))))

ir-feed-sum:
	mkdir -p $(FEED_DIR)
	python3 scripts/ir_sum.py --report $(FEED_TOP)=$(SIGNOFF_ROOT)/$(call signoff_run,$(FEED_TOP))/report.json \
	  $(foreach placement,$(FEED_PLACEMENTS),--placement $(placement)=$(FEED_DIR)/signoff/$(placement)/report.json) \
	  | tee $(FEED_DIR)/ir_feed_sum.txt
