# chain ends on a faulted copy
# The copy must fail on the scan chains alone and for the chain end, and the DEF it comes from
# must pass. A routed DEF needs CHAIN_END_FLAGS=--routed, whose fill would fail the utilization.
CHAIN_END_DEF ?= $(BUILD)/place.def
CHAIN_END_OUT ?= $(BUILD)/chain_end
CHAIN_END_FLAGS ?= --utilization $(UTILIZATION)
CHAIN_END_CHECK = python3 checks/floorplan_check.py --aspect-ratio $(ASPECT_RATIO) --setup flow/setup.tcl $(CHAIN_END_FLAGS)

.PHONY: floorplan-chain-end-fault
floorplan-chain-end-fault:
	@mkdir -p $(CHAIN_END_OUT)
	python3 tests/cases/end_chain_on_sync.py $(CHAIN_END_DEF) $(CHAIN_END_OUT)/fault.def
	$(CHAIN_END_CHECK) --def $(CHAIN_END_DEF) > $(CHAIN_END_OUT)/clean.log 2>&1 || { cat $(CHAIN_END_OUT)/clean.log; exit 1; }
	@grep -E "^PASS  scan chains|^FLOORPLAN" $(CHAIN_END_OUT)/clean.log
	@status=0; $(CHAIN_END_CHECK) --def $(CHAIN_END_OUT)/fault.def > $(CHAIN_END_OUT)/fault.log 2>&1 || status=$$?; \
	grep -E "^FAIL|^FLOORPLAN" $(CHAIN_END_OUT)/fault.log || true; \
	if [ $$status -eq 1 ] && tail -1 $(CHAIN_END_OUT)/fault.log | grep -qx "FLOORPLAN FAIL: scan chains" \
	  && grep -Eq "^FAIL  scan chains +chain 15 ends on the synchronizer first stage u_ahb_bridge\.u_sync\.meta\[1\]$$" $(CHAIN_END_OUT)/fault.log; then \
	  echo "floorplan-chain-end-fault: caught"; \
	else \
	  echo "floorplan-chain-end-fault: the faulted copy did not fail for its chain end"; exit 1; \
	fi
