# clock-enable test of the low-power part
# the testbench reaches into the RTL hierarchy for the clock-gate enables, so it runs on the
# part's RTL only and never on a netlist
LP_ENABLE_WORK ?= build/lp_enable
LP_ENABLE_BENCH := tests/lp_enable_tb.sv
LP_ENABLE_FAULTS := $(sort $(wildcard $(LP_DIR)/faults/*.patch))
LP_ENABLE_SECONDS := 120

# build and run on a source copy (arguments copy and work folder)
define lp_enable_run
rtl=$$(python3 -c 'import json, sys; src = sys.argv[1] + "/"; files = json.load(open(src + "design.json"))["files"]; \
  assert all(f.startswith(src) for f in files), "design files outside " + src; \
  print(" ".join(sys.argv[2] + "/" + f[len(src):] for f in files))' $(LP_SRC) $(1)); \
mkdir -p $(2); \
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module lp_enable_tb --Mdir $(2)/obj -o lp_enable -j 4 --x-initial unique --x-assign unique \
  -CFLAGS -O1 -I$(1)/rtl $(1)/tb/wfu_fault_pkg.sv $(1)/tb/cells/*.sv $(1)/tb/macros/*.sv $$rtl $(LP_ENABLE_BENCH) \
  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; echo "lp-enable: build failed on $(1)"; exit 1; }; \
timeout $(LP_ENABLE_SECONDS) $(2)/obj/lp_enable +verilator+seed+1 > $(2)/run.log 2>&1 || true
endef

.PHONY: lp-enable lp-enable-faults
lp-enable: lp-sources
	@$(call lp_enable_run,$(LP_SRC),$(LP_ENABLE_WORK)/clean)
	@grep '^lp-enable' $(LP_ENABLE_WORK)/clean/run.log || true
	@grep '^PASS lp-enable' $(LP_ENABLE_WORK)/clean/run.log \
	  || { tail -20 $(LP_ENABLE_WORK)/clean/run.log; echo "lp-enable: no pass line in $(LP_ENABLE_WORK)/clean/run.log"; exit 1; }

# every fault must fail the test, and a patch that does not apply or a copy that does not
# build fails the target, since the test then proves nothing about that fault
lp-enable-faults: lp-enable
	@[ -n "$(LP_ENABLE_FAULTS)" ] || { echo "lp-enable: no fault patches in $(LP_DIR)/faults"; exit 1; }
	@missed=0; \
	for fault in $(LP_ENABLE_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  copy=$(LP_ENABLE_WORK)/$$name/src; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $$copy/; \
	  patch -d $$copy -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$fault > /dev/null \
	    || { echo "lp-enable: $$fault does not apply"; exit 1; }; \
	  $(call lp_enable_run,$$copy,$(LP_ENABLE_WORK)/$$name); \
	  log=$(LP_ENABLE_WORK)/$$name/run.log; \
	  if grep -q '^PASS lp-enable' $$log; then \
	    echo "lp-enable: $$name missed"; missed=$$((missed + 1)); \
	  elif grep -q -E '^FAIL lp-enable|Assertion failed' $$log; then \
	    echo "lp-enable: $$name caught"; \
	    grep -m 3 -E '^lp-enable: cycle|^FAIL|Assertion failed' $$log | sed 's/^/    /'; \
	  else \
	    echo "lp-enable: $$name gives no verdict"; tail -5 $$log; missed=$$((missed + 1)); \
	  fi; \
	done; \
	[ $$missed -eq 0 ]
