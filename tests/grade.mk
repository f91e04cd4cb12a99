# ----------------------------------------------------------------------------
# grade.mk: race sweep of ERR_STATUS at the 909 ps core clock
# ----------------------------------------------------------------------------

# The bench of record's race sweep starts every trial on a cycle of a
# 40-cycle clk grid, which it takes to be 8 ring cycles. That holds at
# 1000 ps with the ring's 5000 ps, and not at 909 ps, where the bench
# fails test=malformed. Here the same bench and probe run at 909 ps with a
# ring clock of 4550 ps, on which the grid holds (40 x 910 ps, as the
# simulator draws 909 ps, is 8 x 4550 ps). The ring clock is asynchronous,
# so its period only sets the phases that the sweep meets.
#
# The run of sign-off's seed must pass. Other seeds move the ring's phase,
# and two of them miss the sweep's same-edge cover at 1000 ps too, so each
# seed's errors at 909 ps must be those of the same seed at 1000 ps and
# 5000 ps. The spec's 5000 ps ring at 909 ps must fail, or the target fails.
GRADE_DIR      := $(TESTS_DIR)/grade
GRADE_BENCH    := +test=malformed +probe
GRADE_CLOCKS   := +period_ns=0.909 +ring_period_ns=4.55
GRADE_BASE     := +period_ns=1.0 +ring_period_ns=5.0
GRADE_SEEDS    := 1 2 3 4
GRADE_TB       := $(GRADE_DIR)/obj/Vlzd_status_tb

# Sorted error messages of a log, without their times
grade_errors = sed -n 's/^ERROR [0-9.]* ns: //p' $(1) | sort -u

.PHONY: check-grade-race

check-grade-race: $(GRADE_DIR)/results.txt
	cat $<

$(TEST_STAMPS)/grade: FORCE
	$(call test_stamp,--list tb/files.f tb/lzd_status_tb.sv tests/grade.mk,GRADE_BENCH GRADE_CLOCKS \
	  GRADE_BASE GRADE_SEEDS STATUS_VERILATOR,VERILATOR)

$(GRADE_DIR)/results.txt: $(TEST_STAMPS)/grade
	rm -rf $(GRADE_DIR)
	mkdir -p $(GRADE_DIR)
	$(VERILATOR) $(STATUS_VERILATOR) -j $(SIM_THREADS) -f tb/files.f tb/lzd_status_tb.sv \
	  --top-module lzd_status_tb -Mdir $(GRADE_DIR)/obj > $(GRADE_DIR)/build.log 2>&1 \
	  || { tail -20 $(GRADE_DIR)/build.log; exit 1; }
	failed=0; \
	$(call test_run,$(GRADE_TB) $(GRADE_BENCH) $(GRADE_CLOCKS),$(GRADE_DIR)/grade_signoff_seed.log,BENCH PASS) \
	  || failed=1; \
	for seed in $(GRADE_SEEDS); do \
	  $(GRADE_TB) +seed=$$seed $(GRADE_BENCH) $(GRADE_CLOCKS) > $(GRADE_DIR)/grade_seed$$seed.log 2>&1; \
	  $(GRADE_TB) +seed=$$seed $(GRADE_BENCH) $(GRADE_BASE) > $(GRADE_DIR)/base_seed$$seed.log 2>&1; \
	  grep -q '^BENCH' $(GRADE_DIR)/grade_seed$$seed.log && grep -q '^BENCH' $(GRADE_DIR)/base_seed$$seed.log \
	    || { echo "seed $$seed: a run ended without a verdict"; failed=1; }; \
	  if [ "$$($(call grade_errors,$(GRADE_DIR)/grade_seed$$seed.log))" != \
	       "$$($(call grade_errors,$(GRADE_DIR)/base_seed$$seed.log))" ]; then \
	    echo "seed $$seed: the errors at 909 ps differ from those at 1000 ps"; failed=1; \
	  fi; \
	done; \
	$(GRADE_TB) $(GRADE_BENCH) +period_ns=0.909 +ring_period_ns=5.0 > $(GRADE_DIR)/spec_ring.log 2>&1; \
	if grep -q '^BENCH PASS' $(GRADE_DIR)/spec_ring.log; then \
	  echo "the sweep passed at 909 ps with the 5000 ps ring clock, where its grid does not hold"; failed=1; \
	fi; \
	grep -H -e '^BENCH' -e '^ERROR' -e 'same-edge races at' $(GRADE_DIR)/*.log | sed 's/ERROR [0-9.]* ns:/ERROR:/' \
	  > $@.part; \
	if [ $$failed = 0 ]; then mv $@.part $@; else cat $@.part; exit 1; fi
