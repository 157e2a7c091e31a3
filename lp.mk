# low-power part: the release 1.1 function at 900 MHz with less power, in the slot of release 1.1
# The part's sources are release 1.1's patched copy with the part's own RTL patch
# (lowpower/plan.rst says why). The copy is built from synthesis to GDS by the
# generic rules above, on release 1.0's outline with the committed abstract's pins, and cells with
# slack are moved to the rvt flavour after routing.
LP_DIR := lowpower
LP_CONFIG := $(DESIGN)_lp
LP_BUILD := build/$(LP_CONFIG)
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := $(sort $(wildcard $(LP_DIR)/*.patch))

LP_SETTINGS := DESIGN_JSON=$(LP_SRC)/design.json SDC_DIR=constraints \
  CORE_WIDTH=$(GRADE_CORE_WIDTH) CORE_HEIGHT=$(GRADE_CORE_HEIGHT) FLOORPLAN_SCRIPT=flow/floorplan_pins.tcl \
  PIN_ABSTRACT=views/$(DESIGN).lef VT_RECOVERY=1
LP_LEVEL := BUILD=$(LP_BUILD) $(LP_SETTINGS) SIGNOFF_CONFIG=$(LP_CONFIG)

# The part's folder is only ever built with the part's settings.
ifeq ($(BUILD),$(LP_BUILD))
LP_GIVEN := DESIGN_JSON=$(DESIGN_JSON) SDC_DIR=$(SDC_DIR) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) \
  FLOORPLAN_SCRIPT=$(FLOORPLAN_SCRIPT) PIN_ABSTRACT=$(PIN_ABSTRACT) VT_RECOVERY=$(VT_RECOVERY)
ifneq ($(strip $(LP_GIVEN)),$(strip $(LP_SETTINGS)))
$(error $(LP_BUILD) takes only the part's settings: $(strip $(LP_SETTINGS)))
endif
endif

# checks of the part alone, which make signoff runs after the sign-offs
LP_CHECKS := lp-equiv lp-rtl-equiv lp-power

ifneq ($(BUILD),$(LP_BUILD))
.PHONY: lp-sources lp lp-gds lp-views lp-equiv lp-views-commit

lp-sources: $(LP_SRC)/design.json

$(LP_BUILD)/keys/lp_sources: FORCE
	@$(call content_key,$@,$(ECO_SOURCES) $(ECO_PATCHES) $(MEND_PATCHES) $(LP_PATCHES) eco/design_copy.py,$(ECO_PATCHES) $(MEND_PATCHES) $(LP_PATCHES))

# patched copy of the sources: the ECO's patches first, then the mends and the part's
$(LP_SRC)/design.json: $(LP_BUILD)/keys/lp_sources
	$(call patched_copy,$(LP_SRC),$(ECO_SOURCES),$(ECO_PATCHES) $(MEND_PATCHES) $(LP_PATCHES))

# routed database, merged layout and views of the part
lp: lp-gds
lp-gds: lp-sources
	$(MAKE) --no-print-directory gds $(LP_LEVEL)

lp-views: lp-gds
	$(MAKE) --no-print-directory views $(LP_LEVEL)

# final netlist of the part against the part's RTL
lp-equiv: EQUIV_DESIGN = $(LP_SRC)/design.json
lp-equiv: lp-gds
	SETS=$(SETS) $(EQUIVALENCE) $(LP_BUILD)/final.v $(LP_BUILD)/synth_stages $(LP_BUILD)/equiv

# release 1.1's RTL against the part's, unit by unit
include tools/equiv_rtl.mk

# committed views of the part; its LEF must equal release 1.0's, which the sign-off compares
LP_COMMITTED_VIEWS := $(addprefix views/lowpower/$(DESIGN),_func.sdc _shift.sdc $(VIEW_CORNERS:%=_%.lib))

lp-views-commit: $(LP_COMMITTED_VIEWS)

$(LP_COMMITTED_VIEWS): views/lowpower/%: $(LP_BUILD)/views/% FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# power targets against release 1.1
# Release 1.1 is no longer built, so its figures are the recorded ones. The part's virus
# figures are those of its sign-off run, and its typical run is made here. A copy of the
# recorded figures without one of them must be refused.
LP_REFERENCE := $(LP_DIR)/reference.toml
LP_SAVING_PCT := 15
LP_LEAKAGE_SAVING_PCT := 40

.PHONY: lp-typical lp-power
lp-typical: lp-gds
	mkdir -p build
	signoff run signoff/$(DESIGN)_power_typical.toml -j $(THREADS) -D build=$(LP_BUILD) --only power \
	  --out build/signoff-typical-$(LP_CONFIG) > build/signoff-typical-$(LP_CONFIG).log 2>&1
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF) |^figures' build/signoff-typical-$(LP_CONFIG).log \
	  || tail -20 build/signoff-typical-$(LP_CONFIG).log
	python3 checks/signoff_result.py build/signoff-typical-$(LP_CONFIG)/report.json PARTIAL

# The faulted copy runs first, so that it is judged even when a target is missed.
lp-power: lp-typical
	grep -v '^cells_typical_mw' $(LP_REFERENCE) > $(LP_BUILD)/reference_fault.toml
	! python3 checks/power_targets.py --reference-figures $(LP_BUILD)/reference_fault.toml --part build/signoff/$(LP_CONFIG) \
	  --part-typical build/signoff-typical-$(LP_CONFIG) --saving $(LP_SAVING_PCT) > $(LP_BUILD)/reference_fault.log 2>&1
	grep 'FAIL .* has no cells_typical_mw' $(LP_BUILD)/reference_fault.log
	python3 checks/power_targets.py --reference-figures $(LP_REFERENCE) --part build/signoff/$(LP_CONFIG) \
	  --part-typical build/signoff-typical-$(LP_CONFIG) --saving $(LP_SAVING_PCT) --leakage-saving $(LP_LEAKAGE_SAVING_PCT)

# floorplan picture of the part's routed design, drawn like the README's
.PHONY: lp-picture
lp-picture: runs/r33_lp_floorplan.png

runs/r33_lp_floorplan.png: $(LP_BUILD)/final.def flow/floorplan_picture.py
	python3 flow/floorplan_picture.py --def $(LP_BUILD)/final.def \
	  --lef "$(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef" --width $(FLOORPLAN_WIDTH) --out $@

endif
