# clock-enable test of the low-power part
# The testbench sees the clock gates through a probe bound to the clock-gate cell. Built with
# LP_ENABLE_RTL it also reaches into the RTL hierarchy (live flags, a marker in a closed stage
# node), so that build runs on the part's RTL only; built without it, it needs only the
# instance names, and the sign-off's mutant and coverage runs of the part use it so as an extra
# bench. lp-enable runs both builds on the part's RTL, lp-enable-faults both on each fault.
LP_ENABLE_WORK ?= build/lp_enable
LP_ENABLE_BENCH := tests/lp_enable_tb.sv
LP_ENABLE_FAULTS := $(sort $(wildcard $(LP_DIR)/faults/*.patch))
LP_ENABLE_SECONDS := 120
# the RTL build: the RTL's assertions and the paths into its hierarchy
LP_ENABLE_RTL_FLAGS := --assert -DLP_ENABLE_RTL

# build and run on a source copy (arguments copy and work folder)
define lp_enable_run
rtl=$$(python3 -c 'import json, sys; src = sys.argv[1] + "/"; files = json.load(open(src + "design.json"))["files"]; \
  assert all(f.startswith(src) for f in files), "design files outside " + src; \
  print(" ".join(sys.argv[2] + "/" + f[len(src):] for f in files))' $(LP_SRC) $(1)); \
mkdir -p $(2); \
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(3) \
  --top-module lp_enable_tb --Mdir $(2)/obj -o lp_enable -j 4 --x-initial unique --x-assign unique \
  -CFLAGS -O1 -I$(1)/rtl $(1)/tb/wfu_fault_pkg.sv $(1)/tb/cells/*.sv $(1)/tb/macros/*.sv $$rtl $(LP_ENABLE_BENCH) \
  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; echo "lp-enable: build failed on $(1)"; exit 1; }; \
timeout $(LP_ENABLE_SECONDS) $(2)/obj/lp_enable +verilator+seed+1 > $(2)/run.log 2>&1 || true
endef

.PHONY: lp-enable lp-enable-faults
lp-enable: lp-sources
	@for build in clean names; do \
	  if [ $$build = clean ]; then flags="$(LP_ENABLE_RTL_FLAGS)"; else flags=; fi; \
	  $(call lp_enable_run,$(LP_SRC),$(LP_ENABLE_WORK)/$$build,$$flags); \
	  log=$(LP_ENABLE_WORK)/$$build/run.log; \
	  grep '^lp-enable' $$log; \
	  grep '^PASS lp-enable' $$log || { tail -20 $$log; echo "lp-enable: no pass line in $$log"; exit 1; }; \
	done

# Every fault must fail the RTL build, and every fault but those listed below must also fail
# the build by instance names. That build has no assertions, as the mutant run reads the RTL
# without them, so only the test's own judgement counts there. A listed fault that the build by
# names catches fails the target as well, so that the list stays true. A patch that does not
# apply or a copy that does not build fails the target, since the test then proves nothing
# about that fault.
# stage_clock_bypass: stage registers on the free-running clock with their enables intact show
# only in the marker kept by a closed stage node, which needs the RTL's hierarchy
LP_ENABLE_NAMES_MISSES := stage_clock_bypass

lp-enable-faults: lp-enable
	@[ -n "$(LP_ENABLE_FAULTS)" ] || { echo "lp-enable: no fault patches in $(LP_DIR)/faults"; exit 1; }
	@wrong=0; \
	for fault in $(LP_ENABLE_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  copy=$(LP_ENABLE_WORK)/$$name/src; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $$copy/; \
	  patch -d $$copy -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$fault > /dev/null \
	    || { echo "lp-enable: $$fault does not apply"; exit 1; }; \
	  for build in rtl names; do \
	    if [ $$build = rtl ]; then flags="$(LP_ENABLE_RTL_FLAGS)"; expect=caught; \
	    elif echo " $(LP_ENABLE_NAMES_MISSES) " | grep -q " $$name "; then flags=; expect=missed; \
	    else flags=; expect=caught; fi; \
	    $(call lp_enable_run,$$copy,$(LP_ENABLE_WORK)/$$name/$$build,$$flags); \
	    log=$(LP_ENABLE_WORK)/$$name/$$build/run.log; \
	    if grep -q '^PASS lp-enable' $$log; then verdict=missed; \
	    elif grep -q -E '^FAIL lp-enable|Assertion failed' $$log; then verdict=caught; \
	    else verdict="gives no verdict"; fi; \
	    echo "lp-enable: $$name, $$build build: $$verdict (expected $$expect)"; \
	    [ "$$verdict" = caught ] && grep -m 3 -E '^lp-enable: cycle|^FAIL|Assertion failed' $$log | sed 's/^/    /'; \
	    [ "$$verdict" = "gives no verdict" ] && tail -5 $$log; \
	    [ "$$verdict" = "$$expect" ] || wrong=$$((wrong + 1)); \
	  done; \
	done; \
	[ $$wrong -eq 0 ] || { echo "lp-enable: $$wrong fault runs without the expected verdict"; exit 1; }
