# functional ECO on the release 1.0 database: urgent-hold counter and revision field
# The frozen RTL, testbench and scripts stay as they are. The ECO's patches are applied to a
# copy of the sources, which is synthesized whole for the proofs, while the layout takes only
# the added logic, synthesized on its own, into the release database.
include tools/eco_tools.mk

ECO := urgent_hold
ECO_DIR := eco/$(ECO)
ECO_BUILD := build/$(DESIGN)_eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))

# mends of release 1.1's function that every part built from it takes before its own patches
MEND_PATCHES := $(sort $(wildcard mends/*.patch))
ECO_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.sh tb/cells/*.sv tb/macros/*.sv model/*.sv))
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

# patched copy: folder, sources, patches in the order they apply; the copy's design description
# then names the copy's files
define patched_copy
rm -rf $(1)
mkdir -p $(1)
cp --parents $(2) $(1)/
for patch in $(3); do \
  patch -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
done
python3 eco/design_copy.py $(1)
endef

# The ECO's build folder is also built by the generic rules above, for its merged layout, views
# and checks, by a call of make with BUILD set to it and its own files marked as made.
ECO_MADE := $(addprefix -o $(ECO_BUILD)/,synth.v final.odb final.def final.v final.spef)
ECO_LEVEL := BUILD=$(ECO_BUILD) SIGNOFF_CONFIG=$(DESIGN)_eco1 $(ECO_MADE)

# checks of the ECO alone, which make signoff runs after both sign-offs
ECO_CHECKS := eco-equiv eco-read-paths

ifneq ($(BUILD),$(ECO_BUILD))
.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/design.json
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/keys/eco_sources: FORCE
	@$(call content_key,$@,$(ECO_SOURCES) $(ECO_PATCHES) eco/design_copy.py,$(ECO_PATCHES))

# patched copy of the sources
$(ECO_SRC)/design.json: $(ECO_BUILD)/keys/eco_sources
	$(call patched_copy,$(ECO_SRC),$(ECO_SOURCES),$(ECO_PATCHES))

# whole netlist of the patched RTL, the reference of the proofs
$(ECO_BUILD)/keys/eco_synth: $(ECO_SRC)/design.json FORCE
	@$(call content_key,$@,$(ECO_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,SETS=$(SETS) $(TOOL_SETTINGS))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/keys/eco_synth
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	SETS=$(SETS) SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_OUT=$(ECO_BUILD) \
	SYNTH_REPORTS=$(ECO_BUILD)/reports SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTHESIZE) > $(ECO_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/synth.log; exit 1; }

# added logic alone, as a small netlist of kit cells for the layout
ECO_DELTA_RTL := rtl/wfu_clock_gate.sv $(ECO_DIR)/wfu_urgent_hold.sv
.PHONY: eco-delta
eco-delta: $(ECO_BUILD)/delta.v

$(ECO_BUILD)/keys/eco_delta: FORCE
	@$(call content_key,$@,$(ECO_DELTA_RTL) $(ECO_DIR)/delta.sdc tools/synth_delta.tcl tools/eco_tools.mk,$(TOOL_SETTINGS))

$(ECO_BUILD)/delta.v: $(ECO_BUILD)/keys/eco_delta
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	SYNTH_TOP=wfu_urgent_hold SYNTH_FILES="$(ECO_DELTA_RTL)" SYNTH_SDC=$(ECO_DIR)/delta.sdc \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_BUILD)/reports SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTHESIZE_DELTA) > $(ECO_BUILD)/logs/delta.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/delta.log; exit 1; }

# layout change on the release database
# The stage reads the final database of release 1.0 and its parasitics, adds the logic, places
# it in free sites, joins it to the clock tree and the scan chains, and routes only what it
# touched. Hold misses on the new paths are repaired below this margin (ps).
ECO_HOLD_MARGIN_PS ?= 0
.PHONY: eco-layout
eco-layout: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/keys/eco_layout: $(BUILD)/final.odb $(ECO_BUILD)/delta.v FORCE
	@$(call content_key,$@,$(BUILD)/final.odb $(BUILD)/final.spef $(ECO_BUILD)/delta.v $(FUNC_SDC) flow/setup.tcl \
	  flow/clock_report.tcl $(ECO_DIR)/layout.tcl,THREADS=$(BACKEND_THREADS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_PS) $(TOOL_SETTINGS))

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef &: $(ECO_BUILD)/keys/eco_layout
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	RELEASE_DB=$(BUILD)/final.odb RELEASE_SPEF=$(BUILD)/final.spef DELTA_NETLIST=$(ECO_BUILD)/delta.v \
	SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_PS) \
	STAGE_DB=$(ECO_BUILD)/final.odb STAGE_DEF=$(ECO_BUILD)/final.def STAGE_NETLIST=$(ECO_BUILD)/final.v \
	STAGE_SPEF=$(ECO_BUILD)/final.spef STAGE_REPORTS=$(ECO_BUILD)/reports \
	$(LAYOUT) $(ECO_DIR)/layout.tcl > $(ECO_BUILD)/logs/layout.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/layout.log; exit 1; }

# merged layout and views of release 1.1
.PHONY: eco-gds eco-views
eco-gds: $(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory gds $(ECO_LEVEL)

eco-views: $(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory views $(ECO_LEVEL)

# ECO netlist against the patched RTL
.PHONY: eco-equiv
eco-equiv: EQUIV_DESIGN = $(ECO_SRC)/design.json
eco-equiv: $(ECO_BUILD)/final.odb $(ECO_SRC)/design.json
	SETS=$(SETS) $(EQUIVALENCE) $(ECO_BUILD)/final.v $(ECO_BUILD)/synth_stages $(ECO_BUILD)/equiv

# committed views of release 1.1
# The LEF is committed once, since the ECO leaves the abstract as it was in release 1.0, which
# the ECO's sign-off shows by comparing the LEF just built with the committed one. The hand-off
# of release 1.3, whose 900 MHz part is the low-power part, is in lp.mk.
.PHONY: eco-views-commit
ECO_COMMITTED_VIEWS := $(addprefix views/release-1.1/$(DESIGN),_func.sdc _shift.sdc $(VIEW_CORNERS:%=_%.lib))

eco-views-commit: $(ECO_COMMITTED_VIEWS)

$(ECO_COMMITTED_VIEWS): views/release-1.1/%: $(ECO_BUILD)/views/% FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

endif

# AHB read paths through the new read-data terms, at SS for setup and FF for hold
ECO_READ_PATHS := $(ECO_BUILD)/reports/read_paths

.PHONY: eco-read-paths
eco-read-paths: $(ECO_BUILD)/final.odb
	@for corner in ss ff; do \
	  PATH_DB=$(ECO_BUILD)/final.odb PATH_SPEF=$(ECO_BUILD)/final.spef PATH_SDC=$(FUNC_SDC) PATH_CORNER=$$corner \
	  PATH_REPORTS=$(ECO_READ_PATHS) THREADS=$(THREADS) \
	  $(LAYOUT) $(ECO_DIR)/read_paths.tcl > $(ECO_BUILD)/logs/read_paths_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/read_paths_$$corner.log; exit 1; }; \
	  grep '^read path' $(ECO_BUILD)/logs/read_paths_$$corner.log; \
	  ! grep -q '^FAIL' $(ECO_BUILD)/logs/read_paths_$$corner.log || exit 1; \
	done

# picture of the added cells
.PHONY: eco-picture
eco-picture: runs/r12_eco_cells.png

runs/r12_eco_cells.png: $(BUILD)/final.def $(ECO_BUILD)/final.def eco/cells_picture.py flow/floorplan_picture.py
	python3 eco/cells_picture.py --start $(BUILD)/final.def --final $(ECO_BUILD)/final.def --lef "$(CELL_LEFS)" --out $@
