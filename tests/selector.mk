# the selector alone under random pool traffic, in the grade's RTL and the low-power part's
SELECTOR_WORK ?= build/selector
SELECTOR_BENCH := tests/selector_tb.sv
SELECTOR_SETS := 16 24 32
SELECTOR_CYCLES := 30000
# Released bursts of way 0 must issue one warp a cycle, so any miss fails. Under
# random traffic a pool given up for a lesser key can miss a cycle, which is counted.
SELECTOR_BURSTS := +burst=12 +phase=40 +urgent=30 +alloc=0
SELECTOR_TRAFFIC := +alloc=8 +commit=90 +urgent=30

# build and run (arguments: part, sets, selector source, defines)
define selector_run
mkdir -p $(SELECTOR_WORK)/$(1)_$(2); \
verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style $(4) \
  --top-module selector_tb -GSETS=$(2) --Mdir $(SELECTOR_WORK)/$(1)_$(2)/obj -o selector -j 4 \
  rtl/wfu_pkg.sv tb/cells/ICGx4_ASAP7_75t_L.sv rtl/wfu_clock_gate.sv $(3) $(SELECTOR_BENCH) \
  > $(SELECTOR_WORK)/$(1)_$(2)/build.log 2>&1 || { tail -20 $(SELECTOR_WORK)/$(1)_$(2)/build.log; exit 1; }; \
for seed in 1 2 3; do \
  for mix in bursts traffic; do \
    if [ $$mix = bursts ]; then args="$(SELECTOR_BURSTS)"; else args="$(SELECTOR_TRAFFIC)"; fi; \
    log=$(SELECTOR_WORK)/$(1)_$(2)/$$mix.$$seed.log; \
    timeout 300 $(SELECTOR_WORK)/$(1)_$(2)/obj/selector +seed=$$seed +cycles=$(SELECTOR_CYCLES) $$args > $$log 2>&1; \
    misses=$$(sed -n 's/^FIGURE selector_misses //p' $$log); \
    commits=$$(sed -n 's/^FIGURE selector_commits //p' $$log); \
    if grep -q -i 'assertion failed\|%Error' $$log || [ -z "$$misses" ] || [ -z "$$commits" ]; then \
      tail -5 $$log; echo "selector: $(1), $(2) sets, $$mix seed $$seed: no result"; failed=1; \
    else \
      echo "selector: $(1), $(2) sets, $$mix seed $$seed: $$commits commits, $$misses missed cycles"; \
      [ $$mix = traffic ] || [ $$misses -eq 0 ] || failed=1; \
    fi; \
  done; \
done
endef

.PHONY: selector-random
selector-random: grade-sources lp-sources
	@failed=0; \
	for sets in $(SELECTOR_SETS); do \
	  $(call selector_run,grade,$$sets,$(GRADE_SRC)/rtl/wfu_selector.sv,); \
	  $(call selector_run,lp,$$sets,$(LP_SRC)/rtl/wfu_selector.sv,-DLOW_POWER); \
	done; \
	[ $$failed -eq 0 ] || { echo "selector: a burst missed a cycle or a run gave no result"; exit 1; }
