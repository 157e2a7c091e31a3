# masks of a metal-only fix
# The report compares the fix's GDS with the released one. It passes only where every placed
# instance and every layer below M1 is unchanged, and it lists the metal and via masks that differ.
MASK_FROM ?= $(COMPACT_BUILD)/final.gds
MASK_TO ?= $(FIX_BUILD)/final.gds
MASK_OUT ?= $(CHECKS)/mask
MASK_REPORT = python3 checks/mask_report.py --top $(DESIGN)

.PHONY: mask-report mask-report-fault mask-report-metal
mask-report:
	@mkdir -p $(MASK_OUT)
	$(MASK_REPORT) --from $(MASK_FROM) --to $(MASK_TO) --out $(MASK_OUT)

# a copy with one standard cell moved by a site must fail on its instances and base layers
mask-report-fault:
	@mkdir -p $(MASK_OUT)/fault
	python3 tests/cases/move_gds_instance.py $(MASK_FROM) $(MASK_OUT)/fault/moved.gds
	! $(MASK_REPORT) --from $(MASK_FROM) --to $(MASK_OUT)/fault/moved.gds --out $(MASK_OUT)/fault \
	  > $(MASK_OUT)/fault/report.log 2>&1
	@grep -E '^(FAIL|MASK|changed)' $(MASK_OUT)/fault/report.log
	@grep -Eq '^FAIL  instances +\S+ at \(.+\) \S+ only in to$$' $(MASK_OUT)/fault/report.log
	@grep -Eq '^FAIL  base layers +100/0 \(BOUNDARY drawing\) differs' $(MASK_OUT)/fault/report.log
	@tail -1 $(MASK_OUT)/fault/report.log | grep -qx 'MASK REPORT FAIL'

# a copy with a metal-only change must pass and name exactly the masks it changed
mask-report-metal:
	@mkdir -p $(MASK_OUT)/metal
	python3 tests/cases/move_gds_instance.py --metal $(MASK_FROM) $(MASK_OUT)/metal/metal.gds
	$(MASK_REPORT) --from $(MASK_FROM) --to $(MASK_OUT)/metal/metal.gds --out $(MASK_OUT)/metal \
	  > $(MASK_OUT)/metal/report.log 2>&1
	@grep -E '^(FAIL|PASS|MASK|changed)' $(MASK_OUT)/metal/report.log
	@grep -qx 'changed mask layers: M2 V2 M3' $(MASK_OUT)/metal/report.log
