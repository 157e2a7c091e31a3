# 1.0 GHz grade: the release 1.1 function rebuilt for clk at 1.000 ns in the same slot
# The grade's sources are a copy of the sources with the ECO's patches of release 1.1 and then
# the grade's own patches applied (grades/1ghz/plan.rst says why). The copy is built from
# synthesis to GDS by the generic rules above, in a call of make with BUILD, the design
# description and the constraints set to the copy's, the outline of release 1.0 given, and the
# signal pins taken from the committed abstract.
GRADE := 1ghz
GRADE_DIR := grades/$(GRADE)
GRADE_CONFIG := $(DESIGN)_$(GRADE)
GRADE_BUILD := build/$(GRADE_CONFIG)
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := $(sort $(wildcard $(GRADE_DIR)/*.patch))
GRADE_SOURCES := $(ECO_SOURCES) constraints/func.sdc constraints/shift.sdc

# core of release 1.0 (die 156.6 x 105.84 um with the 2.16 um margin of the floorplan)
GRADE_CORE_WIDTH := 152.28
GRADE_CORE_HEIGHT := 101.52

GRADE_SETTINGS := DESIGN_JSON=$(GRADE_SRC)/design.json SDC_DIR=$(GRADE_SRC)/constraints \
  CORE_WIDTH=$(GRADE_CORE_WIDTH) CORE_HEIGHT=$(GRADE_CORE_HEIGHT) FLOORPLAN_SCRIPT=flow/floorplan_pins.tcl \
  PIN_ABSTRACT=views/$(DESIGN).lef
GRADE_LEVEL := BUILD=$(GRADE_BUILD) $(GRADE_SETTINGS) SIGNOFF_CONFIG=$(GRADE_CONFIG)

# The grade's folder is only ever built with the grade's settings; any other call would lay out
# the design again on the default floorplan with the release's constraints.
ifeq ($(BUILD),$(GRADE_BUILD))
GRADE_GIVEN := DESIGN_JSON=$(DESIGN_JSON) SDC_DIR=$(SDC_DIR) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) \
  FLOORPLAN_SCRIPT=$(FLOORPLAN_SCRIPT) PIN_ABSTRACT=$(PIN_ABSTRACT)
ifneq ($(strip $(GRADE_GIVEN)),$(strip $(GRADE_SETTINGS)))
$(error $(GRADE_BUILD) takes only the grade's settings: $(strip $(GRADE_SETTINGS)))
endif
endif

# checks of the grade alone, which make signoff runs after the sign-offs
GRADE_CHECKS := grade-equiv

ifneq ($(BUILD),$(GRADE_BUILD))
.PHONY: grade-sources grade grade-gds grade-views grade-equiv grade-views-commit

grade-sources: $(GRADE_SRC)/design.json

$(GRADE_BUILD)/keys/grade_sources: FORCE
	@$(call content_key,$@,$(GRADE_SOURCES) $(ECO_PATCHES) $(MEND_PATCHES) $(GRADE_PATCHES) eco/design_copy.py,$(ECO_PATCHES) $(MEND_PATCHES) $(GRADE_PATCHES))

# patched copy of the sources: the ECO's patches first, then the mends and the grade's
$(GRADE_SRC)/design.json: $(GRADE_BUILD)/keys/grade_sources
	$(call patched_copy,$(GRADE_SRC),$(GRADE_SOURCES),$(ECO_PATCHES) $(MEND_PATCHES) $(GRADE_PATCHES))

# routed database, merged layout and views of the grade
grade: grade-gds
grade-gds: grade-sources
	$(MAKE) --no-print-directory gds $(GRADE_LEVEL)

grade-views: grade-gds
	$(MAKE) --no-print-directory views $(GRADE_LEVEL)

# final netlist of the grade against the grade's RTL
grade-equiv: EQUIV_DESIGN = $(GRADE_SRC)/design.json
grade-equiv: grade-gds
	SETS=$(SETS) $(EQUIVALENCE) $(GRADE_BUILD)/final.v $(GRADE_BUILD)/synth_stages $(GRADE_BUILD)/equiv

# committed views of the grade; its LEF must equal release 1.0's, which the sign-off compares
GRADE_COMMITTED_VIEWS := $(addprefix views/grade-$(GRADE)/$(DESIGN),_func.sdc _shift.sdc $(VIEW_CORNERS:%=_%.lib))

grade-views-commit: $(GRADE_COMMITTED_VIEWS)

$(GRADE_COMMITTED_VIEWS): views/grade-$(GRADE)/%: $(GRADE_BUILD)/views/% FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# IR hot spot record of the grade
GRADE_HOTSPOTS := runs/r33_1ghz_ir_hot_spots.rst

# floorplan picture of the grade's routed design, drawn like the README's
.PHONY: grade-picture
grade-picture: runs/r33_1ghz_floorplan.png

runs/r33_1ghz_floorplan.png: $(GRADE_BUILD)/final.def flow/floorplan_picture.py
	python3 flow/floorplan_picture.py --def $(GRADE_BUILD)/final.def --lef "$(CELL_LEFS)" --width $(FLOORPLAN_WIDTH) --out $@

endif
