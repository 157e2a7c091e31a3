# testbench checks of the gate bit, on the compact part's copy
ifneq ($(BUILD),$(FIX_BUILD))
.PHONY: fix-bench fix-traffic fix-mutants

# every run of the fixed copy's bench
FIX_BENCH := build/tests/fix_bench

fix-bench: fix-sources
	$(HAND_MUTANTS) $(FIX_SRC) --out $(FIX_BENCH) --threads $(THREADS)

# port traffic with the bit at 0 and at 1
# Every run of the bench is made twice with +port_trace, once with +port_gate_off=0 and once with
# +port_gate_off=1 in place of its own value. Both make the same transfers at the same times, so
# their traces must be equal line for line. Seed 2's trace must differ from seed 1's, and a run
# without +port_trace must be refused, which shows that the compare can fail.
FIX_TRAFFIC := build/tests/fix_traffic
FIX_TRAFFIC_SECONDS := 120
FIX_TRACE_COMPARE := python3 $(FIX_DIR)/trace_compare.py

fix-traffic: fix-sources
	rm -rf $(FIX_TRAFFIC)
	mkdir -p $(FIX_TRAFFIC)
	files=$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' \
	  $(FIX_SRC)/design.json); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module wfu_tb --Mdir $(FIX_TRAFFIC)/obj -o bench -j $(THREADS) --x-initial unique --x-assign unique \
	  -CFLAGS -O1 -I$(FIX_SRC)/rtl $(FIX_SRC)/tb/cells/*.sv $$files > $(FIX_TRAFFIC)/build.log 2>&1 \
	  || { tail -20 $(FIX_TRAFFIC)/build.log; echo "fix-traffic: build failed"; exit 1; }
	python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	  plain = [" ".join(w for w in r.split() if not w.startswith("+port_gate_off=")) for r in runs]; \
	  print("\n".join(dict.fromkeys(plain)))' $(FIX_SRC)/design.json > $(FIX_TRAFFIC)/runs.txt
	@period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(FIX_SRC)/design.json); \
	bench="timeout $(FIX_TRAFFIC_SECONDS) $(FIX_TRAFFIC)/obj/bench +verilator+seed+1"; \
	failed=0; \
	echo "fix-traffic: $$(grep -c . $(FIX_TRAFFIC)/runs.txt) runs, each with +port_gate_off=0 and =1"; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  for bit in 0 1; do \
	    $$bench $$run +port_gate_off=$$bit +port_trace +period_ns=$$period < /dev/null > $(FIX_TRAFFIC)/$$name.$$bit.log 2>&1 || true; \
	  done; \
	  if $(FIX_TRACE_COMPARE) $(FIX_TRAFFIC)/$$name.0.log $(FIX_TRAFFIC)/$$name.1.log > $(FIX_TRAFFIC)/$$name.compare 2>&1; then \
	    printf '  %-22s %s\n' "$$name" "$$(sed 's/^PASS trace compare: //' $(FIX_TRAFFIC)/$$name.compare)"; \
	  else \
	    printf '  %-22s FAIL\n' "$$name"; \
	    sed 's/^/    /' $(FIX_TRAFFIC)/$$name.compare; \
	    failed=1; \
	  fi; \
	done < $(FIX_TRAFFIC)/runs.txt; \
	[ -s $(FIX_TRAFFIC)/runs.txt ] || { echo "fix-traffic: no runs in $(FIX_SRC)/design.json"; failed=1; }; \
	status=0; \
	$(FIX_TRACE_COMPARE) $(FIX_TRAFFIC)/test=random,seed=1.0.log $(FIX_TRAFFIC)/test=random,seed=2.1.log \
	  > $(FIX_TRAFFIC)/mismatch.compare 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "  seed 2 against seed 1: differs, as it must"; \
	  sed -n '2,3p' $(FIX_TRAFFIC)/mismatch.compare | cut -c1-150 | sed 's/^/  /'; \
	else \
	  echo "  seed 2 against seed 1: no difference found"; \
	  sed 's/^/    /' $(FIX_TRAFFIC)/mismatch.compare; \
	  failed=1; \
	fi; \
	$$bench +test=merge +port_gate_off=0 +period_ns=$$period < /dev/null > $(FIX_TRAFFIC)/untraced.log 2>&1 || true; \
	status=0; \
	$(FIX_TRACE_COMPARE) $(FIX_TRAFFIC)/test=merge.0.log $(FIX_TRAFFIC)/untraced.log \
	  > $(FIX_TRAFFIC)/untraced.compare 2>&1 || status=$$?; \
	if [ $$status -eq 2 ] && grep -q 'no PORT lines' $(FIX_TRAFFIC)/untraced.compare; then \
	  echo "  merge against its run without +port_trace: refused, as it must be"; \
	else \
	  echo "  merge against its run without +port_trace: not refused"; \
	  sed 's/^/    /' $(FIX_TRAFFIC)/untraced.compare; \
	  failed=1; \
	fi; \
	if [ $$failed -eq 0 ]; then echo "PASS fix-traffic"; else echo "FAIL fix-traffic"; exit 1; fi

# hand mutants of the fix
# The bench as the sign-off builds it must catch every mutant of the register. The mutants of
# the gate's enable change no port, so they are run on a build that binds the gate probe into the
# bench, with the RTL's assertions off so that the bench's own verdict decides. The probe reads
# the RTL's hierarchy, so it is kept out of the design's bench files.
FIX_MUTANTS ?= $(sort $(wildcard $(FIX_DIR)/mutants/*.patch))
FIX_GATE_MUTANTS := $(filter $(FIX_DIR)/mutants/gate_%,$(FIX_MUTANTS))
FIX_PROBE := $(FIX_DIR)/port_gate_probe.sv
FIX_PROBE_RUNS := --run '+test=ahb +verilator+noassert' --run '+test=random +seed=1 +verilator+noassert' \
  --run '+test=random +seed=1 +port_gate_off=1 +verilator+noassert' --run '+test=reset +port_gate_off=1 +verilator+noassert'

fix-mutants: fix-sources
	@[ -n "$(filter-out $(FIX_GATE_MUTANTS),$(FIX_MUTANTS))" ] && [ -n "$(FIX_GATE_MUTANTS)" ] \
	  || { echo "fix-mutants: register or gate mutants missing in $(FIX_DIR)/mutants"; exit 1; }
	failed=0; \
	$(HAND_MUTANTS) $(FIX_SRC) $(filter-out $(FIX_GATE_MUTANTS),$(FIX_MUTANTS)) --out $(FIX_BUILD)/mutants/bench \
	  --threads $(THREADS) --hang-caught || failed=1; \
	bench_files=$$(python3 -c 'import json, sys; print(" ".join("--bench-file " + f for f in json.load(open(sys.argv[1]))["bench"]["files"]))' \
	  $(FIX_SRC)/design.json); \
	$(HAND_MUTANTS) $(FIX_SRC) $(FIX_GATE_MUTANTS) --out $(FIX_BUILD)/mutants/probe --threads $(THREADS) --hang-caught \
	  --bench-top wfu_tb $$bench_files --bench-file $(FIX_PROBE) $(FIX_PROBE_RUNS) || failed=1; \
	[ $$failed -eq 0 ]

endif
