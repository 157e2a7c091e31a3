# metal fix of the compact part: the issue-port gate's defeature bit and revision 3, release 1.5
# The fix's RTL, model and testbench changes are patches on a copy of the compact part's
# sources. The layout reconnects spare cells of the compact part's final database and routes
# only the nets it touched, so every base layer stays as released.
FIX := port_gate_off
FIX_DIR := eco/$(FIX)
FIX_CONFIG := $(DESIGN)_compact_eco1
FIX_BUILD := build/$(FIX_CONFIG)
FIX_SRC := $(FIX_BUILD)/src
FIX_PATCHES := $(sort $(wildcard $(FIX_DIR)/*.patch))
FIX_SPARES := $(FIX_DIR)/spares.tsv

# The fixed part's folder is built by the generic rules above for its merged layout, views and
# checks, by a call of make with BUILD set to it and its own files marked as made.
FIX_MADE := $(addprefix -o $(FIX_BUILD)/,synth.v final.odb final.def final.v final.spef)
FIX_LEVEL := BUILD=$(FIX_BUILD) DESIGN_JSON=$(FIX_SRC)/design.json SDC_DIR=constraints VT_RECOVERY=1 \
  SIGNOFF_CONFIG=$(FIX_CONFIG) IR_REGIONS=4x3 SCAN_USED=$(FIX_SPARES) $(FIX_MADE)
FIX_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIX_SRC)/design.json"))["files"]))')

ifneq ($(BUILD),$(FIX_BUILD))
.PHONY: fix-sources fix-synth fix-layout fix-gds fix-views

fix-sources: $(FIX_SRC)/design.json

$(FIX_BUILD)/keys/fix_sources: FORCE
	@$(call content_key,$@,$(ECO_SOURCES) $(ECO_PATCHES) $(LP_PATCHES) $(COMPACT_PATCHES) $(FIX_PATCHES) eco/design_copy.py,$(ECO_PATCHES) $(LP_PATCHES) $(COMPACT_PATCHES) $(FIX_PATCHES))

# patched copy: release 1.1's patches, the low-power part's, the compact part's, then the fix's
$(FIX_SRC)/design.json: $(FIX_BUILD)/keys/fix_sources
	$(call patched_copy,$(FIX_SRC),$(ECO_SOURCES),$(ECO_PATCHES) $(LP_PATCHES) $(COMPACT_PATCHES) $(FIX_PATCHES))

# whole netlist of the patched RTL, the reference of the equivalence proofs
fix-synth: $(FIX_BUILD)/synth.v

$(FIX_BUILD)/keys/fix_synth: $(FIX_SRC)/design.json FORCE
	@$(call content_key,$@,$(FIX_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,SETS=$(SETS) $(TOOL_SETTINGS))

$(FIX_BUILD)/synth.v: $(FIX_BUILD)/keys/fix_synth
	mkdir -p $(FIX_BUILD)/logs $(FIX_BUILD)/reports
	SETS=$(SETS) SYNTH_FILES="$(FIX_RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_OUT=$(FIX_BUILD) \
	SYNTH_REPORTS=$(FIX_BUILD)/reports SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTHESIZE) > $(FIX_BUILD)/logs/synth.log 2>&1 || { tail -20 $(FIX_BUILD)/logs/synth.log; exit 1; }

# metal-only change on the compact part's final database
# The stage reconnects spare cells to the taps that it finds by query, routes only the nets it
# touched, and writes the table of the used spares, which must equal the committed one.
fix-layout: $(FIX_BUILD)/final.odb

$(FIX_BUILD)/keys/fix_layout: $(COMPACT_BUILD)/final.odb FORCE
	@$(call content_key,$@,$(COMPACT_BUILD)/final.odb $(COMPACT_BUILD)/final.spef $(FUNC_SDC) flow/setup.tcl \
	  flow/clock_report.tcl $(FIX_DIR)/layout.tcl,THREADS=$(BACKEND_THREADS) $(TOOL_SETTINGS))

$(FIX_BUILD)/final.odb $(FIX_BUILD)/final.def $(FIX_BUILD)/final.v $(FIX_BUILD)/final.spef &: $(FIX_BUILD)/keys/fix_layout
	mkdir -p $(FIX_BUILD)/logs $(FIX_BUILD)/reports
	START_DB=$(COMPACT_BUILD)/final.odb START_SPEF=$(COMPACT_BUILD)/final.spef SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) \
	STAGE_DB=$(FIX_BUILD)/final.odb STAGE_DEF=$(FIX_BUILD)/final.def STAGE_NETLIST=$(FIX_BUILD)/final.v \
	STAGE_SPEF=$(FIX_BUILD)/final.spef STAGE_REPORTS=$(FIX_BUILD)/reports \
	$(LAYOUT) $(FIX_DIR)/layout.tcl > $(FIX_BUILD)/logs/layout.log 2>&1 || { tail -20 $(FIX_BUILD)/logs/layout.log; exit 1; }
	grep -E '^(fix|spare group|core reset|clock|scan|register take|no register|address|no read|CTRL write|no CTRL)' \
	  $(FIX_BUILD)/logs/layout.log

# merged layout and views of the fixed part
fix-gds: $(FIX_BUILD)/final.odb $(FIX_SRC)/design.json
	$(MAKE) --no-print-directory gds $(FIX_LEVEL)

fix-views: $(FIX_BUILD)/final.odb $(FIX_SRC)/design.json
	$(MAKE) --no-print-directory views $(FIX_LEVEL)

# Files that another level of make builds, so that a fix target called on its own in an empty
# build/ first builds the compact part, and the mask report first merges the fixed layout.
$(FIX_BUILD)/final.gds: fix-gds ;
ifneq ($(BUILD),$(COMPACT_BUILD))
$(COMPACT_BUILD)/final.odb $(COMPACT_BUILD)/final.def $(COMPACT_BUILD)/final.gds: compact-gds ;
endif

endif

# picture of the used spares and the new wires on the compact part's floorplan
.PHONY: fix-picture
fix-picture: runs/r27_fix_cells.png

runs/r27_fix_cells.png: $(FIX_BUILD)/final.def $(COMPACT_BUILD)/final.def $(FIX_SPARES) $(FIX_DIR)/picture.py flow/floorplan_picture.py
	python3 $(FIX_DIR)/picture.py --start $(COMPACT_BUILD)/final.def --final $(FIX_BUILD)/final.def --spares $(FIX_SPARES) \
	  --lef "$(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef" --out $@

# checks of the fix alone, which make signoff runs after the sign-offs
FIX_CHECKS := fix-issue-proof-fault fix-traffic fix-mutants fix-spares fix-scan-fault fix-floorplan-fault fix-mask fix-power

# The layout stage writes the table of the used spares from the connections it made; it must
# equal the committed one, which the spare check then holds the final database to.

.PHONY: fix-spares fix-mask fix-power
fix-spares: $(FIX_BUILD)/final.odb
	diff $(FIX_SPARES) $(FIX_BUILD)/reports/spares.tsv
	$(MAKE) --no-print-directory spare-check-faults SPARE_DEF=$(FIX_BUILD)/final.def SPARE_OUT=$(FIX_BUILD)/spare \
	  SPARE_USED=$(FIX_SPARES)

# The floorplan check tells spare flops by the table too; a copy of the fixed database with a
# functional flop's clock on a tie net must fail it.
.PHONY: fix-floorplan-fault
fix-floorplan-fault: $(FIX_BUILD)/final.odb
	mkdir -p $(FIX_BUILD)/faults
	python3 tests/cases/tie_def_clock.py $(FIX_BUILD)/final.def $(FIX_BUILD)/faults/tied_clock.def
	! python3 checks/floorplan_check.py --def $(FIX_BUILD)/faults/tied_clock.def --routed --aspect-ratio $(ASPECT_RATIO) \
	  --setup flow/setup.tcl --used $(FIX_SPARES) > $(FIX_BUILD)/faults/tied_clock.log
	grep -E '^FAIL  scan chains +1 scan flops have no clock or a tied one' $(FIX_BUILD)/faults/tied_clock.log

# the scan check on a copy of the fixed netlist with a functional flop's clock on a tie net
.PHONY: fix-scan-fault
fix-scan-fault: $(FIX_BUILD)/final.odb $(FIX_BUILD)/synth.v
	$(MAKE) --no-print-directory scan-sim-tied-clock $(FIX_LEVEL) CHECK_DESIGN=$(FIX_BUILD)/final.odb

# masks that the fix changes, against the compact part's final GDS
# The faulted copy with a cell moved must fail, and a copy with a metal-only change must pass and
# name exactly its masks.
fix-mask: $(FIX_BUILD)/final.gds $(COMPACT_BUILD)/final.gds
	$(MAKE) --no-print-directory mask-report mask-report-fault mask-report-metal MASK_FROM=$(COMPACT_BUILD)/final.gds \
	  MASK_TO=$(FIX_BUILD)/final.gds MASK_OUT=$(FIX_BUILD)/checks/mask

# typical power with the bit written to 0 and to 1, each with its own --out
# Neither is a target. Both runs write the bit after reset, so they carry the same traffic; the
# plain typical run of the compact part is shown beside them.
.PHONY: fix-typical-gate-on fix-typical-gate-off
fix-typical-gate-on fix-typical-gate-off: fix-typical-%: $(FIX_BUILD)/final.odb
	signoff run signoff/$(DESIGN)_power_typical_$(subst -,_,$*).toml -j $(THREADS) --only power \
	  --out build/signoff-typical-$*-$(FIX_CONFIG) > build/signoff-typical-$*-$(FIX_CONFIG).log 2>&1
	python3 checks/signoff_result.py build/signoff-typical-$*-$(FIX_CONFIG)/report.json PARTIAL

fix-power: fix-typical-gate-on fix-typical-gate-off
	python3 checks/power_compare.py "compact part, plain=build/signoff-typical-$(COMPACT_CONFIG)" \
	  "fixed part, bit written 0=build/signoff-typical-gate-on-$(FIX_CONFIG)" \
	  "fixed part, bit written 1=build/signoff-typical-gate-off-$(FIX_CONFIG)"
	python3 checks/power_compare.py "compact part, virus=build/signoff/$(COMPACT_CONFIG)" "fixed part, virus=build/signoff/$(FIX_CONFIG)"

include $(FIX_DIR)/rtl.mk $(FIX_DIR)/bench.mk checks/mask.mk
