# spare cells
SPARE_DEF ?= $(BUILD)/final.def
SPARE_OUT ?= $(BUILD)/spare
SPARE_SHARE ?= 1.0
SPARE_REACH ?= 25
SPARE_FLAVOUR ?= _L
SPARE_FAULT_GROUP ?= 0
SPARE_FLAGS = --share $(SPARE_SHARE) --reach $(SPARE_REACH) --flavour $(SPARE_FLAVOUR)

.PHONY: spare-check spare-check-faults
spare-check:
	@mkdir -p $(SPARE_OUT)
	@status=0; \
	python3 checks/spare_check.py --def $(SPARE_DEF) $(SPARE_FLAGS) > $(SPARE_OUT)/check.log 2>&1 || status=$$?; \
	cat $(SPARE_OUT)/check.log; \
	exit $$status

# Each copy must fail for its own fault, not merely fail, because a check that cannot read the
# copy also ends in SPARE CHECK FAIL.
spare-check-faults: spare-check
	@python3 checks/spare_faults.py --def $(SPARE_DEF) --out $(SPARE_OUT)/faults --group $(SPARE_FAULT_GROUP)
	@group=$$(printf %02d $(SPARE_FAULT_GROUP)); wrong=0; \
	for fault in missing_group floating_input; do \
	  log=$(SPARE_OUT)/faults/$$fault.log; \
	  if python3 checks/spare_check.py --def $(SPARE_OUT)/faults/$$fault.def $(SPARE_FLAGS) > $$log 2>&1; then \
	    echo "spare-check-faults: $$fault passed the check"; wrong=1; continue; \
	  fi; \
	  case $$fault in \
	    missing_group) expected="^FAIL  groups +group $$group is missing" ;; \
	    floating_input) expected="^FAIL  tied inputs +spare_g$${group}_nand0/A is on no net" ;; \
	  esac; \
	  grep -E "^FAIL" $$log || true; \
	  tail -1 $$log; \
	  if tail -1 $$log | grep -qx "SPARE CHECK FAIL" && grep -Eq "$$expected" $$log; then \
	    echo "spare-check-faults: $$fault caught"; \
	  else \
	    echo "spare-check-faults: $$fault failed without the expected line"; wrong=1; \
	  fi; \
	done; \
	exit $$wrong
