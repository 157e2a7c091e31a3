# hand mutants of the ECO's logic and the wrap of the event counters, on the RTL of the patched copies
TESTS_BUILD := build/tests
HAND_MUTANTS := python3 tests/hand_mutants.py

.PHONY: eco-mutants counter-wrap counter-wrap-faults

# hand mutants of URGENT_HOLD on the grade's copy, release 1.1's function with the mends
# Each must fail at least one run. A run that does not end within the time-out counts as a
# catch, as it does in the sign-off's mutant check.
ECO_MUTANTS ?= $(sort $(wildcard $(ECO_DIR)/mutants/*.patch))

eco-mutants: grade-sources
	$(HAND_MUTANTS) $(GRADE_SRC) $(ECO_MUTANTS) --out $(TESTS_BUILD)/eco_mutants --threads $(THREADS) --hang-caught

# counter wrap at 2^32
# The testbench presets each count inside wfu_regs, which the sign-off's bench may not do, so it
# runs on RTL only. The gate-level runs are not covered, because their netlists have no counter
# registers by name. The grade and the part share release 1.1's counters and run it as well.
WRAP_BENCH := --bench-top counter_wrap_tb --bench-file tests/counter_wrap_tb.sv --run ''
WRAP_COPIES := release:$(TESTS_BUILD)/release_src:10 eco1:$(ECO_SRC):11 $(GRADE):$(GRADE_SRC):11 \
  lp:$(LP_SRC):11

counter-wrap: eco-sources grade-sources lp-sources
	$(call patched_copy,$(TESTS_BUILD)/release_src,$(ECO_SOURCES),)
	@failed=0; \
	for copy in $(WRAP_COPIES); do \
	  IFS=: read -r name source counters <<< "$$copy"; \
	  out=$(TESTS_BUILD)/counter_wrap/$$name; mkdir -p $$out; \
	  $(HAND_MUTANTS) $$source --out $$out --threads 1 $(WRAP_BENCH) --define COUNTERS=$$counters \
	    > $$out/summary.log 2>&1 & \
	done; \
	wait; \
	for copy in $(WRAP_COPIES); do \
	  IFS=: read -r name source counters <<< "$$copy"; \
	  out=$(TESTS_BUILD)/counter_wrap/$$name; \
	  echo "counter wrap on $$source:"; \
	  grep -h '^counter ' $$out/unmutated/run.default.log 2>/dev/null | sed 's/^/  /' || true; \
	  tail -1 $$out/summary.log | sed 's/^/  /'; \
	  tail -1 $$out/summary.log | grep -q '^PASS ' || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# the wrap testbench must fail on a counter that saturates and on one that wraps to 1
WRAP_FAULTS ?= $(sort $(wildcard tests/faults/counter_*.patch))

counter-wrap-faults: eco-sources
	$(HAND_MUTANTS) $(ECO_SRC) $(WRAP_FAULTS) --out $(TESTS_BUILD)/counter_wrap_faults \
	  --threads $(THREADS) --every $(WRAP_BENCH) --define COUNTERS=11
	grep -H '^ERROR' $(foreach fault,$(WRAP_FAULTS),$(TESTS_BUILD)/counter_wrap_faults/$(basename $(notdir $(fault)))/run.default.log)

# faults the bench must see in every run that reads the counter or tests the memory
# URGENT_HOLD one too high and one too low fail each run that reads URGENT_HOLD, on the grade and
# the part, and a wrong read-data bit of one register file fails the bist run of release 1.0
# through the memory-test monitor.
URGENT_HOLD_FAULTS ?= $(sort $(wildcard $(ECO_DIR)/faults/*.patch))
URGENT_HOLD_RUNS := --run '+test=random +seed=1' --run '+test=random +seed=2' --run '+test=random +seed=3' \
  --run +test=credit --run +test=urgent --run +test=ahb --run +test=reset --run +test=throughput --run +test=virus
BENCH_FAULT_COPIES := $(GRADE):$(GRADE_SRC) lp:$(LP_SRC)

.PHONY: bench-faults
bench-faults: grade-sources lp-sources
	$(call patched_copy,$(TESTS_BUILD)/release_src,$(ECO_SOURCES),)
	@failed=0; \
	for copy in $(BENCH_FAULT_COPIES); do \
	  IFS=: read -r name source <<< "$$copy"; \
	  out=$(TESTS_BUILD)/urgent_hold_faults/$$name; mkdir -p $$out; \
	  echo "URGENT_HOLD faults on $$source:"; \
	  $(HAND_MUTANTS) $$source $(URGENT_HOLD_FAULTS) --out $$out --threads $(THREADS) --every \
	    $(URGENT_HOLD_RUNS) || failed=1; \
	done; \
	echo "memory-test monitor on a wrong read-data bit:"; \
	$(HAND_MUTANTS) $(TESTS_BUILD)/release_src tb/faults/regfile_read_bit.patch --out $(TESTS_BUILD)/monitor_fault \
	  --threads $(THREADS) --every --run +test=bist || failed=1; \
	[ $$failed -eq 0 ]
