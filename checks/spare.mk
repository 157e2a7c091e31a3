# spare cells
SPARE_DEF ?= $(BUILD)/final.def
SPARE_OUT ?= $(BUILD)/spare
SPARE_SHARE ?= 1.0
SPARE_REACH ?= 25
SPARE_FLAVOUR ?= _L
SPARE_FAULT_GROUP ?= 0
SPARE_FLAGS = --share $(SPARE_SHARE) --reach $(SPARE_REACH) --flavour $(SPARE_FLAVOUR)

# table of the spare pins that a metal fix uses, empty before the first fix
SPARE_USED ?=
SPARE_USED_FLAG = $(if $(SPARE_USED),--used $(SPARE_USED))

.PHONY: spare-check spare-check-faults
spare-check:
	@mkdir -p $(SPARE_OUT)
	@status=0; \
	python3 checks/spare_check.py --def $(SPARE_DEF) $(SPARE_FLAGS) $(SPARE_USED_FLAG) > $(SPARE_OUT)/check.log 2>&1 || status=$$?; \
	cat $(SPARE_OUT)/check.log; \
	exit $$status

# Each copy must fail for its own fault, not merely fail, because a check that cannot read the
# copy also ends in SPARE CHECK FAIL. The last two copies use spares, as listed in SPARE_USED or,
# without it, in an example that puts one NOR gate on nets of its own, and the example itself
# must pass.
spare-check-faults: spare-check
	@python3 checks/spare_faults.py --def $(SPARE_DEF) --out $(SPARE_OUT)/faults --group $(SPARE_FAULT_GROUP) $(SPARE_USED_FLAG)
	@group=$$(printf %02d $(SPARE_FAULT_GROUP)); wrong=0; \
	used="--used $(SPARE_OUT)/faults/used.tsv"; \
	if [ -z "$(SPARE_USED)" ]; then \
	  log=$(SPARE_OUT)/faults/example.log; \
	  if python3 checks/spare_check.py --def $(SPARE_OUT)/faults/example.def $(SPARE_FLAGS) $$used > $$log 2>&1; then \
	    grep -E "^spares used" $$log; echo "spare-check-faults: example passed"; \
	  else \
	    grep -E "^FAIL" $$log; echo "spare-check-faults: example failed"; wrong=1; \
	  fi; \
	fi; \
	for fault in missing_group floating_input used_on_tie loaded_output; do \
	  log=$(SPARE_OUT)/faults/$$fault.log; \
	  case $$fault in \
	    missing_group) flags="$(SPARE_USED_FLAG)"; expected="^FAIL  groups +group $$group is missing" ;; \
	    floating_input) flags="$(SPARE_USED_FLAG)"; expected="^FAIL  tied inputs +spare_g$${group}_nand0/A is on no net" ;; \
	    used_on_tie) flags=$$used; expected="^FAIL  tie loads +spare_g[0-9]+_tie[01] drives spare_g[0-9]+_[a-z0-9]+/[A-Z0-9]+, a pin of a used spare$$" ;; \
	    loaded_output) flags=$$used; expected="^FAIL  open outputs +spare_g[0-9]+_nand0/Y drives [^ ]+, which reaches " ;; \
	  esac; \
	  if python3 checks/spare_check.py --def $(SPARE_OUT)/faults/$$fault.def $(SPARE_FLAGS) $$flags > $$log 2>&1; then \
	    echo "spare-check-faults: $$fault passed the check"; wrong=1; continue; \
	  fi; \
	  grep -E "^FAIL" $$log || true; \
	  tail -1 $$log; \
	  if tail -1 $$log | grep -qx "SPARE CHECK FAIL" && grep -Eq "$$expected" $$log; then \
	    echo "spare-check-faults: $$fault caught"; \
	  else \
	    echo "spare-check-faults: $$fault failed without the expected line"; wrong=1; \
	  fi; \
	done; \
	exit $$wrong

# The scan check tells spare flops by name, so a functional flop whose clock is moved onto a
# tie net must fail it rather than pass as a spare.
SCAN_FAULT_OUT ?= $(CHECKS)/scan_tied_clock

.PHONY: scan-sim-tied-clock
scan-sim-tied-clock: $(CHECK_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_FAULT_OUT)
	python3 tests/cases/tie_flop_clock.py $(CHECK_NETLIST) $(SCAN_FAULT_OUT)/tied_clock.v
	! python3 checks/scan_sim.py --netlist $(SCAN_FAULT_OUT)/tied_clock.v --models $(CELL_MODELS) \
	  $(addprefix --extra ,$(BENCH_MODELS)) --simulator "$(SCAN_SIM)" --work $(SCAN_FAULT_OUT)/scan \
	  $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)') $(if $(SCAN_USED),--used $(SCAN_USED)) > $(SCAN_FAULT_OUT)/scan.log 2>&1
	@cat $(SCAN_FAULT_OUT)/scan.log
	@grep -Eq '^FAIL scan clocks: .+/CLK is on tie net ' $(SCAN_FAULT_OUT)/scan.log
