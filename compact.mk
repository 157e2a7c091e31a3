# compact part: the low-power part's function, speed and power in an outline 15% smaller,
# with spare cells for metal-only fixes, and the issue port's gate bit
# The part's sources are the low-power part's patched copy with the part's own patches
# (compact/plan.rst says why) and the gate bit's. The copy is built from synthesis to GDS by the
# generic rules above, on an outline of its own whose edges keep the pin order of release 1.1's
# abstract, with spare groups placed after the first placement.
COMPACT_DIR := compact
COMPACT_CONFIG := $(DESIGN)_compact
COMPACT_BUILD := build/$(COMPACT_CONFIG)
COMPACT_SRC := $(COMPACT_BUILD)/src
COMPACT_PATCHES := $(sort $(wildcard $(COMPACT_DIR)/*.patch))

# the issue-port gate's defeature bit and revision 3, first made as a metal fix of release 1.4,
# whose RTL, model and bench patches and tests the part takes
FIX := port_gate_off
FIX_DIR := eco/$(FIX)
COMPACT_FIX_PATCHES := $(sort $(wildcard $(FIX_DIR)/*.patch))
FIX_BUILD := $(COMPACT_BUILD)
FIX_SRC := $(COMPACT_SRC)

# core of 2,580 sites by 43 groups of eight rows (die 143.64 x 97.2 um with the 2.16 um margin)
COMPACT_CORE_WIDTH := 139.32
COMPACT_CORE_HEIGHT := 92.88

# spare groups on a grid of 6 x 5 points, about 23 x 19 um apart
COMPACT_SPARE_COLUMNS := 6
COMPACT_SPARE_ROWS := 5

# Leaf clusters of the tree may span 30 um, where release 1.0's span 20. The clock tree is the
# class whose power grew most in the denser core, and wider clusters took fewer leaf buffers:
# 5.140 mW of standard-cell power in the typical run against 5.181 mW at 20 um. At 50 um the
# figure was 5.114 mW, but a trunk net then missed the 60 ps clock slew limit at TT.
COMPACT_CTS_SINK_DIAMETER := 30

COMPACT_SETTINGS := DESIGN_JSON=$(COMPACT_SRC)/design.json SDC_DIR=constraints \
  CORE_WIDTH=$(COMPACT_CORE_WIDTH) CORE_HEIGHT=$(COMPACT_CORE_HEIGHT) FLOORPLAN_SCRIPT=flow/floorplan_order.tcl \
  PIN_ABSTRACT=views/$(DESIGN).lef VT_RECOVERY=1 SPARE_COLUMNS=$(COMPACT_SPARE_COLUMNS) SPARE_ROWS=$(COMPACT_SPARE_ROWS) \
  SCAN_REORDER=1 CTS_SINK_DIAMETER=$(COMPACT_CTS_SINK_DIAMETER) ROUTE_HOLD_CELLS=1
COMPACT_LEVEL := BUILD=$(COMPACT_BUILD) $(COMPACT_SETTINGS) SIGNOFF_CONFIG=$(COMPACT_CONFIG) IR_REGIONS=4x3

# The part's folder is only ever built with the part's settings.
ifeq ($(BUILD),$(COMPACT_BUILD))
COMPACT_GIVEN := DESIGN_JSON=$(DESIGN_JSON) SDC_DIR=$(SDC_DIR) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) \
  FLOORPLAN_SCRIPT=$(FLOORPLAN_SCRIPT) PIN_ABSTRACT=$(PIN_ABSTRACT) VT_RECOVERY=$(VT_RECOVERY) \
  SPARE_COLUMNS=$(SPARE_COLUMNS) SPARE_ROWS=$(SPARE_ROWS) SCAN_REORDER=$(SCAN_REORDER) \
  CTS_SINK_DIAMETER=$(CTS_SINK_DIAMETER) ROUTE_HOLD_CELLS=$(ROUTE_HOLD_CELLS)
ifneq ($(strip $(COMPACT_GIVEN)),$(strip $(COMPACT_SETTINGS)))
$(error $(COMPACT_BUILD) takes only the part's settings: $(strip $(COMPACT_SETTINGS)))
endif
endif

# checks of the part alone, which make signoff runs after the sign-offs
COMPACT_CHECKS := compact-equiv compact-rtl-equiv fix-issue-proof-fault fix-traffic fix-mutants compact-power \
  compact-macro-power compact-spares compact-area

ifneq ($(BUILD),$(COMPACT_BUILD))
.PHONY: compact-sources fix-sources compact compact-gds compact-views compact-equiv compact-views-commit

compact-sources fix-sources: $(COMPACT_SRC)/design.json

$(COMPACT_BUILD)/keys/compact_sources: FORCE
	@$(call content_key,$@,$(ECO_SOURCES) $(ECO_PATCHES) $(MEND_PATCHES) $(LP_PATCHES) $(COMPACT_PATCHES) $(COMPACT_FIX_PATCHES) eco/design_copy.py,$(ECO_PATCHES) $(MEND_PATCHES) $(LP_PATCHES) $(COMPACT_PATCHES) $(COMPACT_FIX_PATCHES))

# patched copy of the sources: the ECO's patches, the mends, the low-power part's, the part's own,
# then the gate's defeature bit
$(COMPACT_SRC)/design.json: $(COMPACT_BUILD)/keys/compact_sources
	$(call patched_copy,$(COMPACT_SRC),$(ECO_SOURCES),$(ECO_PATCHES) $(MEND_PATCHES) $(LP_PATCHES) $(COMPACT_PATCHES) $(COMPACT_FIX_PATCHES))

# routed database, merged layout and views of the part
compact: compact-gds
compact-gds: compact-sources
	$(MAKE) --no-print-directory gds $(COMPACT_LEVEL)

compact-views: compact-gds
	$(MAKE) --no-print-directory views $(COMPACT_LEVEL)

# final netlist of the part against the part's RTL
compact-equiv: EQUIV_DESIGN = $(COMPACT_SRC)/design.json
compact-equiv: compact-gds
	SETS=$(SETS) $(EQUIVALENCE) $(COMPACT_BUILD)/final.v $(COMPACT_BUILD)/synth_stages $(COMPACT_BUILD)/equiv

# committed views of the part, its own abstract among them
COMPACT_COMMITTED_VIEWS := $(addprefix views/compact/$(DESIGN),.lef _func.sdc _shift.sdc $(VIEW_CORNERS:%=_%.lib))

compact-views-commit: $(COMPACT_COMMITTED_VIEWS)

$(COMPACT_COMMITTED_VIEWS): views/compact/%: $(COMPACT_BUILD)/views/% FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# power targets against the low-power part
# The typical run measures the part with the configuration of the low-power part's, whose
# typical run make signoff has made before; the virus figures are those of the two sign-off
# runs. Standard-cell power may not rise, and its leakage is shown beside the sign-off's goal
# on the whole block's.
.PHONY: compact-typical compact-power
compact-typical: compact-gds
	mkdir -p build
	signoff run signoff/$(DESIGN)_power_typical.toml -j $(THREADS) -D build=$(COMPACT_BUILD) --only power \
	  --out build/signoff-typical-$(COMPACT_CONFIG) > build/signoff-typical-$(COMPACT_CONFIG).log 2>&1
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF) |^figures' build/signoff-typical-$(COMPACT_CONFIG).log \
	  || tail -20 build/signoff-typical-$(COMPACT_CONFIG).log
	python3 checks/signoff_result.py build/signoff-typical-$(COMPACT_CONFIG)/report.json PARTIAL

compact-power: compact-typical
	python3 checks/power_targets.py --reference build/signoff/$(LP_CONFIG) --part build/signoff/$(COMPACT_CONFIG) \
	  --reference-typical build/signoff-typical-$(LP_CONFIG) --part-typical build/signoff-typical-$(COMPACT_CONFIG) \
	  --saving 0

# register files' own power against the low-power part's, without the wires that they drive,
# which the sign-off's macro_power_mw counts in
.PHONY: compact-macro-power
compact-macro-power:
	python3 checks/macro_power.py --reference build/signoff/$(LP_CONFIG) --part build/signoff/$(COMPACT_CONFIG)

# spare cells of the final database, and the two faulted copies that the check must fail
.PHONY: compact-spares
compact-spares: compact-gds
	$(MAKE) --no-print-directory spare-check-faults SPARE_DEF=$(COMPACT_BUILD)/final.def SPARE_OUT=$(COMPACT_BUILD)/spare

# placed area by class and the utilization of the final database
.PHONY: compact-area
compact-area: compact-gds
	python3 checks/area_classes.py --def $(COMPACT_BUILD)/final.def --netlist $(COMPACT_BUILD)/final.v

# floorplan picture of the part, spare groups marked
.PHONY: compact-picture
compact-picture: runs/r33_compact_floorplan.png

runs/r33_compact_floorplan.png: $(COMPACT_BUILD)/final.def flow/floorplan_picture.py
	python3 flow/floorplan_picture.py --def $(COMPACT_BUILD)/final.def \
	  --lef "$(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef" --width $(FLOORPLAN_WIDTH) --spares 'spare_g(\d+)_' --out $@

# hand-off of release 1.7: the low-power part as the 900 MHz part in the slot of release 1.1,
# the 1.0 GHz grade, and the compact part in its own slot, each in a folder of its own with its
# manifest, and the release's manifest over the three
# The IR lists are taken again from the sign-off run that is handed over, which may be a
# release run made after make signoff.
HANDOFF_ROOT := build/handoff
HANDOFF_GRADES := 900mhz 1ghz compact
HANDOFF_RELEASE := 1.7
LP_HOTSPOTS := runs/r33_lp_ir_hot_spots.rst
COMPACT_HOTSPOTS := runs/r33_compact_ir_hot_spots.rst

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF_ROOT)
	$(MAKE) --no-print-directory ir-list $(LP_LEVEL) IR_RUN=build/signoff/$(LP_CONFIG)
	$(MAKE) --no-print-directory handoff-folder $(LP_LEVEL) HANDOFF=$(HANDOFF_ROOT)/900mhz \
	  HANDOFF_RUN=build/signoff/$(LP_CONFIG) HANDOFF_RELEASE=$(HANDOFF_RELEASE) HANDOFF_HOTSPOTS=$(LP_HOTSPOTS)
	$(MAKE) --no-print-directory ir-list $(GRADE_LEVEL) IR_RUN=build/signoff/$(GRADE_CONFIG)
	$(MAKE) --no-print-directory handoff-folder $(GRADE_LEVEL) HANDOFF=$(HANDOFF_ROOT)/1ghz \
	  HANDOFF_RUN=build/signoff/$(GRADE_CONFIG) HANDOFF_RELEASE=$(HANDOFF_RELEASE) HANDOFF_HOTSPOTS=$(GRADE_HOTSPOTS)
	$(MAKE) --no-print-directory ir-list $(COMPACT_LEVEL) IR_RUN=build/signoff/$(COMPACT_CONFIG)
	$(MAKE) --no-print-directory handoff-folder $(COMPACT_LEVEL) HANDOFF=$(HANDOFF_ROOT)/compact \
	  HANDOFF_RUN=build/signoff/$(COMPACT_CONFIG) HANDOFF_RELEASE=$(HANDOFF_RELEASE) HANDOFF_HOTSPOTS=$(COMPACT_HOTSPOTS) \
	  HANDOFF_BUMPS=signoff/$(COMPACT_CONFIG)_bumps.toml
	python3 checks/handoff_manifest.py --index --folder $(HANDOFF_ROOT) --release $(HANDOFF_RELEASE) --out $(HANDOFF_ROOT)/MANIFEST.tsv \
	  $(HANDOFF_GRADES)

endif

include checks/spare.mk
include $(FIX_DIR)/rtl.mk $(FIX_DIR)/bench.mk
