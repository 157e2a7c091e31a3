SHELL := /bin/bash
comma := ,
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/equiv.mk
include tools/views.mk

DESIGN := wfu
BUILD := build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

# design size and outline
SETS ?= 32
UTILIZATION ?= 0.53
ASPECT_RATIO ?= 1.5
CORE_WIDTH ?=
CORE_HEIGHT ?=
PLACE_DENSITY ?= 0.65

# clock tree, routing and sign-off views
BACKEND_THREADS := 8

# design description and constraints; a grade's build gives those of its patched copy
DESIGN_JSON ?= design.json
SDC_DIR ?= constraints
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC := $(SDC_DIR)/func.sdc
SHIFT_SDC := $(SDC_DIR)/shift.sdc

# floorplan script; a grade that keeps the release's slot adds the pins of its abstract
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PIN_ABSTRACT ?=
FLOORPLAN_EXTRA := $(filter-out flow/floorplan.tcl,$(FLOORPLAN_SCRIPT)) $(PIN_ABSTRACT) $(if $(PIN_ABSTRACT),flow/abstract_pins.tcl)

export PLATFORM_DIR THREADS

.PHONY: all synth floorplan place cts route recover eco final gds picture floorplan-picture check clean FORCE
all: gds

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
recover: $(BUILD)/recover.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
picture: runs/layout.png
floorplan-picture: doc/floorplan.png

# content keys
# A stage is redone when the key of its inputs changes. Each key file is rewritten only when
# the content of those inputs or the settings change, so dates alone never rebuild a stage.
define content_key
mkdir -p $(@D)
{ sha256sum $(2); echo '$(3)'; } > $(1).new
cmp -s $(1).new $(1) || mv -f $(1).new $(1)
rm -f $(1).new
endef

$(BUILD)/keys/synth: FORCE
	@$(call content_key,$@,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,SETS=$(SETS) $(TOOL_SETTINGS))

$(BUILD)/keys/floorplan: $(BUILD)/synth.v FORCE
	@$(call content_key,$@,$< $(FUNC_SDC) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl $(FLOORPLAN_EXTRA),UTILIZATION=$(UTILIZATION) ASPECT_RATIO=$(ASPECT_RATIO) CORE=$(CORE_WIDTH)x$(CORE_HEIGHT) $(TOOL_SETTINGS))

# spare groups on a grid over the core, for a part that asks for them
SPARE_COLUMNS ?=
SPARE_ROWS ?=
SPARE_KEY := $(if $(SPARE_COLUMNS),SPARES=$(SPARE_COLUMNS)x$(SPARE_ROWS))

$(BUILD)/keys/place: $(BUILD)/floorplan.odb FORCE
	@$(call content_key,$@,$< $(FUNC_SDC) flow/setup.tcl flow/place.tcl $(if $(SPARE_COLUMNS),flow/spares.tcl),PLACE_DENSITY=$(PLACE_DENSITY) $(SPARE_KEY) $(TOOL_SETTINGS))

# scan chains regrouped by the tree's leaf nets after the tree is built, for a part that asks
SCAN_REORDER ?=

# largest span of a leaf cluster of the tree (um)
CTS_SINK_DIAMETER ?= 20

$(BUILD)/keys/cts: $(BUILD)/place.odb FORCE
	@$(call content_key,$@,$< $(FUNC_SDC) flow/setup.tcl flow/clock_report.tcl flow/cts.tcl $(if $(filter 1,$(SCAN_REORDER)),flow/scan_order.tcl),THREADS=$(BACKEND_THREADS) CTS_ARGS=$(CTS_ARGS) $(if $(filter-out 20,$(CTS_SINK_DIAMETER)),CTS_SINK_DIAMETER=$(CTS_SINK_DIAMETER)) $(if $(filter 1,$(SCAN_REORDER)),SCAN_REORDER=1) $(TOOL_SETTINGS))

# hold delay cells for the hold repair on global routes, where set to 1
ROUTE_HOLD_CELLS ?=

$(BUILD)/keys/route: $(BUILD)/cts.odb FORCE
	@$(call content_key,$@,$< $(FUNC_SDC) flow/setup.tcl flow/clock_report.tcl flow/route.tcl flow/pin_columns.tcl,THREADS=$(BACKEND_THREADS) $(if $(filter 1,$(ROUTE_HOLD_CELLS)),ROUTE_HOLD_CELLS=1) $(TOOL_SETTINGS))

# threshold-voltage recovery
# Cells with slack move to rvt after routing, where setup at SS keeps RECOVER_SETUP_MARGIN and
# hold at FF RECOVER_HOLD_MARGIN (ps). The eco stage then starts from the recovered database.
VT_RECOVERY ?=
RECOVER_SETUP_MARGIN ?= 20
RECOVER_HOLD_MARGIN ?= 0
ECO_INPUT := $(if $(filter 1,$(VT_RECOVERY)),recover,route)

$(BUILD)/keys/recover: $(BUILD)/route.odb FORCE
	@$(call content_key,$@,$< $(FUNC_SDC) flow/setup.tcl flow/clock_report.tcl flow/recover.tcl,THREADS=$(BACKEND_THREADS) RECOVER_SETUP_MARGIN=$(RECOVER_SETUP_MARGIN) RECOVER_HOLD_MARGIN=$(RECOVER_HOLD_MARGIN) $(TOOL_SETTINGS))

$(BUILD)/recover.odb $(BUILD)/recover.def &: $(BUILD)/keys/recover
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	ROUTE_DB=$(BUILD)/route.odb SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) \
	RECOVER_SETUP_MARGIN=$(RECOVER_SETUP_MARGIN) RECOVER_HOLD_MARGIN=$(RECOVER_HOLD_MARGIN) \
	STAGE_DB=$(BUILD)/recover.odb STAGE_DEF=$(BUILD)/recover.def STAGE_REPORTS=$(BUILD)/reports \
	$(LAYOUT) flow/recover.tcl > $(BUILD)/logs/recover.log 2>&1 || { tail -20 $(BUILD)/logs/recover.log; exit 1; }

$(BUILD)/keys/eco: $(BUILD)/$(ECO_INPUT).odb FORCE
	@$(call content_key,$@,$< $(FUNC_SDC) flow/setup.tcl flow/clock_report.tcl flow/eco.tcl,THREADS=$(BACKEND_THREADS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(TOOL_SETTINGS))

$(BUILD)/keys/final: $(BUILD)/eco.odb FORCE
	@$(call content_key,$@,$< $(FUNC_SDC) flow/setup.tcl flow/clock_report.tcl flow/final.tcl,THREADS=$(BACKEND_THREADS) $(TOOL_SETTINGS))

# synthesis
$(BUILD)/synth.v: $(BUILD)/keys/synth
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	SETS=$(SETS) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_OUT=$(BUILD) \
	SYNTH_REPORTS=$(BUILD)/reports SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTHESIZE) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }

# floorplan, macros, pins, taps and power grid
$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(BUILD)/keys/floorplan
	mkdir -p $(BUILD)/logs
	NETLIST=$(BUILD)/synth.v SDC=$(FUNC_SDC) UTILIZATION=$(UTILIZATION) ASPECT_RATIO=$(ASPECT_RATIO) \
	CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) PIN_ABSTRACT=$(PIN_ABSTRACT) \
	STAGE_DB=$(BUILD)/floorplan.odb STAGE_DEF=$(BUILD)/floorplan.def \
	$(LAYOUT) $(FLOORPLAN_SCRIPT) > $(BUILD)/logs/floorplan.log 2>&1 || { tail -20 $(BUILD)/logs/floorplan.log; exit 1; }

# scan flops, placement, chains and repair
$(BUILD)/place.odb $(BUILD)/place.def &: $(BUILD)/keys/place
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	FLOORPLAN_DB=$(BUILD)/floorplan.odb SDC=$(FUNC_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
	SPARE_COLUMNS=$(SPARE_COLUMNS) SPARE_ROWS=$(SPARE_ROWS) \
	STAGE_DB=$(BUILD)/place.odb STAGE_DEF=$(BUILD)/place.def STAGE_REPORTS=$(BUILD)/reports \
	$(LAYOUT) flow/place.tcl > $(BUILD)/logs/place.log 2>&1 || { tail -20 $(BUILD)/logs/place.log; exit 1; }

# clock trees and repair at both corners
$(BUILD)/cts.odb $(BUILD)/cts.def &: $(BUILD)/keys/cts
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	PLACE_DB=$(BUILD)/place.odb SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) CTS_ARGS="$(CTS_ARGS)" CTS_SINK_DIAMETER=$(CTS_SINK_DIAMETER) SCAN_REORDER=$(SCAN_REORDER) \
	STAGE_DB=$(BUILD)/cts.odb STAGE_DEF=$(BUILD)/cts.def STAGE_REPORTS=$(BUILD)/reports \
	$(LAYOUT) flow/cts.tcl > $(BUILD)/logs/cts.log 2>&1 || { tail -20 $(BUILD)/logs/cts.log; exit 1; }

# global and detailed routing and fill
$(BUILD)/route.odb $(BUILD)/route.def &: $(BUILD)/keys/route
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	CTS_DB=$(BUILD)/cts.odb SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) ROUTE_HOLD_CELLS=$(ROUTE_HOLD_CELLS) \
	STAGE_DB=$(BUILD)/route.odb STAGE_DEF=$(BUILD)/route.def STAGE_REPORTS=$(BUILD)/reports \
	$(LAYOUT) flow/route.tcl > $(BUILD)/logs/route.log 2>&1 || { tail -20 $(BUILD)/logs/route.log; exit 1; }

# last fixes on the routed database
# Setup at SS and hold at FF below these margins (ps), and any slew, capacitance or fanout
# violation, are repaired in place and only the touched nets are routed again.
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0

$(BUILD)/eco.odb $(BUILD)/eco.def &: $(BUILD)/keys/eco
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	ROUTE_DB=$(BUILD)/$(ECO_INPUT).odb ROUTE_DEF=$(BUILD)/$(ECO_INPUT).def SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	STAGE_DB=$(BUILD)/eco.odb STAGE_DEF=$(BUILD)/eco.def STAGE_REPORTS=$(BUILD)/reports \
	$(LAYOUT) flow/eco.tcl > $(BUILD)/logs/eco.log 2>&1 || { tail -20 $(BUILD)/logs/eco.log; exit 1; }
	touch $(BUILD)/eco.odb $(BUILD)/eco.def

# routed database, netlist and parasitics
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef &: $(BUILD)/keys/final
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	ROUTE_DB=$(BUILD)/eco.odb SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) \
	STAGE_DB=$(BUILD)/final.odb STAGE_DEF=$(BUILD)/final.def STAGE_NETLIST=$(BUILD)/final.v \
	STAGE_SPEF=$(BUILD)/final.spef STAGE_REPORTS=$(BUILD)/reports \
	$(LAYOUT) flow/final.tcl > $(BUILD)/logs/final.log 2>&1 || { tail -20 $(BUILD)/logs/final.log; exit 1; }

# merged layout
# The register files have no layout of their own and stay empty cells in the GDS.
# A design recovered to rvt takes the rvt cells' views as well, in every later step.
CELL_VTS := LVT SLVT $(if $(filter 1,$(VT_RECOVERY)),RVT)
VT_KEY := $(if $(filter 1,$(VT_RECOVERY)),VT_RECOVERY=1)
CELL_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef $(if $(filter 1,$(VT_RECOVERY)),asap7sc7p5t_28_R_1x_220121a.lef) \
  fakeregfile_32x46.lef fakeregfile_128x64.lef)
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds \
  $(if $(filter 1,$(VT_RECOVERY)),asap7sc7p5t_28_R_220121a.gds))
$(BUILD)/keys/gds: $(BUILD)/final.def FORCE
	@$(call content_key,$@,$< flow/merge_gds.py,$(notdir $(CELL_LEFS) $(CELL_GDS)) $(STREAM_VERSION))

$(BUILD)/final.gds: $(BUILD)/keys/gds
	$(STREAM) flow/merge_gds.py -rd def_file=$(BUILD)/final.def -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(CELL_LEFS)" -rd gds_files="$(CELL_GDS)" -rd black_boxes='fakeregfile_.*' \
	  > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

# picture of the routed design
PICTURE_WIDTH := 600

$(BUILD)/keys/picture: $(BUILD)/final.def FORCE
	@$(call content_key,$@,$< flow/picture.tcl,PICTURE_WIDTH=$(PICTURE_WIDTH) $(PICTURE_VERSION) $(VT_KEY))

runs/layout.png: $(BUILD)/keys/picture
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_VTS="$(CELL_VTS)" $(PICTURE) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

# floorplan picture of the README
# The fill, tap and decap cells and the supply grid are left out.
FLOORPLAN_WIDTH := 480

$(BUILD)/keys/floorplan_picture: $(BUILD)/final.def FORCE
	@$(call content_key,$@,$< flow/floorplan_picture.py,FLOORPLAN_WIDTH=$(FLOORPLAN_WIDTH) $(notdir $(CELL_LEFS)))

doc/floorplan.png: $(BUILD)/keys/floorplan_picture
	python3 flow/floorplan_picture.py --def $(BUILD)/final.def --lef "$(CELL_LEFS)" --width $(FLOORPLAN_WIDTH) --out $@

# hand-off views
# The kit has one set of extraction rules, so the routed SPEF serves the timing model of every
# corner. The models are timed from the functional constraints without their port drivers.
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.lef .v .spef .gds _func.sdc _shift.sdc $(VIEW_CORNERS:%=_%.lib))
MODEL_SDC := $(BUILD)/model.sdc

.PHONY: views
views: $(VIEW_FILES)

$(BUILD)/keys/views: $(BUILD)/final.odb FORCE
	@$(call content_key,$@,$< $(BUILD)/final.spef $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl \
	  flow/abstract.tcl flow/mode_sdc.tcl flow/timing_model.tcl,THREADS=$(BACKEND_THREADS) $(TOOL_SETTINGS) $(VT_KEY))

$(MODEL_SDC): $(BUILD)/keys/views
	sed '/^[[:space:]]*set_driving_cell/d' $(FUNC_SDC) > $@
	! grep -n set_driving_cell $@

$(VIEWS)/$(DESIGN).lef: $(BUILD)/keys/views
	mkdir -p $(VIEWS)
	FINAL_DB=$(BUILD)/final.odb ABSTRACT_LEF=$@ \
	$(LAYOUT) flow/abstract.tcl > $(BUILD)/logs/view_lef.log 2>&1 || { tail -20 $(BUILD)/logs/view_lef.log; exit 1; }

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/keys/views
	mkdir -p $(VIEWS)
	FINAL_DB=$(BUILD)/final.odb FINAL_SPEF=$(BUILD)/final.spef SDC=$(SDC_DIR)/$*.sdc MODE_SDC=$@ \
	THREADS=$(BACKEND_THREADS) \
	$(LAYOUT) flow/mode_sdc.tcl > $(BUILD)/logs/view_$*_sdc.log 2>&1 || { tail -20 $(BUILD)/logs/view_$*_sdc.log; exit 1; }

$(VIEWS)/$(DESIGN)_%.lib: $(MODEL_SDC)
	mkdir -p $(VIEWS)
	FINAL_DB=$(BUILD)/final.odb FINAL_SPEF=$(BUILD)/final.spef MODEL_SDC=$(MODEL_SDC) MODEL_CORNER=$* \
	MODEL_LIB=$@ MODEL_VTS="$(CELL_VTS)" THREADS=$(BACKEND_THREADS) \
	$(LAYOUT) flow/timing_model.tcl > $(BUILD)/logs/view_$*_lib.log 2>&1 || { tail -20 $(BUILD)/logs/view_$*_lib.log; exit 1; }

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds: $(VIEWS)/$(DESIGN).%: $(BUILD)/final.%
	mkdir -p $(VIEWS)
	cp $< $@

# worst paths, endpoints near their limit and directory read paths of the routed design
# One session for each mode and corner. The summary takes setup from the slow corner and
# hold from the fast one, and sets the worst slacks beside those of the last sign-off run.
PATHS := $(BUILD)/reports/paths
PATH_MARGIN_PS := 50
PATH_SESSIONS := func/ss func/ff shift/ss shift/ff
PATH_SIGNOFF ?= build/signoff/$(SIGNOFF_CONFIG)/report.json

$(PATHS)/%/setup.rpt $(PATHS)/%/hold.rpt $(PATHS)/%/lookup.rpt $(PATHS)/%/setup_ends.rpt $(PATHS)/%/hold_ends.rpt $(PATHS)/%/units.tsv: \
  $(BUILD)/final.odb $(BUILD)/final.spef flow/setup.tcl flow/path_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(@D)
	PATH_DB=$(BUILD)/final.odb PATH_SPEF=$(BUILD)/final.spef PATH_SDC=$(SDC_DIR)/$(word 1,$(subst /, ,$*)).sdc \
	PATH_CORNER=$(word 2,$(subst /, ,$*)) PATH_MARGIN=$(PATH_MARGIN_PS) PATH_REPORTS=$(@D) \
	$(LAYOUT) flow/path_report.tcl > $(@D)/path_report.log 2>&1 || { tail -20 $(@D)/path_report.log; exit 1; }

.PHONY: paths
paths: $(PATH_SESSIONS:%=$(PATHS)/%/setup.rpt)
	python3 checks/path_units.py --margin $(PATH_MARGIN_PS) \
	  --paths $(addprefix $(PATHS)/,func/ss/setup.rpt func/ff/hold.rpt shift/ss/setup.rpt shift/ff/hold.rpt func/ss/lookup.rpt) \
	  --ends $(addprefix $(PATHS)/,func/ss/setup_ends.rpt func/ff/hold_ends.rpt shift/ss/setup_ends.rpt shift/ff/hold_ends.rpt) \
	  $(if $(PATH_SIGNOFF),--signoff $(PATH_SIGNOFF)) | tee $(PATHS)/summary.txt

# floorplan and scan targets on the placed design
check: $(BUILD)/place.def
	python3 checks/floorplan_check.py --def $(BUILD)/place.def --utilization $(UTILIZATION) \
	  --aspect-ratio $(ASPECT_RATIO) --setup flow/setup.tcl

clean:
	rm -rf $(BUILD)

FORCE:

# placed netlist against the rtl
EQUIV_NETLIST ?= $(BUILD)/place.v
equiv: $(BUILD)/place.odb
	SETS=$(SETS) $(EQUIVALENCE) $(EQUIV_NETLIST) $(BUILD)/synth_stages $(BUILD)/equiv

# sign-off runs of ci
# The 1.0 GHz grade, the low-power part and the compact part are judged side by side, each in a
# run of its own. The compact part's RTL and bench are the low-power part's with one register
# bit more, so its coverage and mutants are left to make signoff.
CI_CONFIGS := $(DESIGN)_1ghz $(DESIGN)_lp $(DESIGN)_compact
CI_MUTANT_CONFIGS := $(DESIGN)_1ghz $(DESIGN)_lp

define ci_runs
mkdir -p build
for config in $(3); do \
  signoff run signoff/$$config.toml -j $(THREADS) --only $(1) --out build/signoff-$(2)-$$config \
    > build/signoff-$(2)-$$config.log 2>&1 & \
done; \
wait; \
failed=0; \
for config in $(3); do \
  grep -E '^(PASS|FAIL|ERROR|SIGNOFF) ' build/signoff-$(2)-$$config.log || tail -20 build/signoff-$(2)-$$config.log; \
  python3 checks/signoff_result.py build/signoff-$(2)-$$config/report.json PARTIAL PASS || failed=1; \
done; \
[ $$failed -eq 0 ]
endef

sources: grade-sources lp-sources compact-sources
	@$(call ci_runs,lock$(comma)design$(comma)bench,ci,$(CI_CONFIGS))

# coverage joins the mutants from rtl freeze on
mutants: grade-sources lp-sources
	@$(call ci_runs,coverage$(comma)mutants,mutants,$(CI_MUTANT_CONFIGS))

early: $(BUILD)/place.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/place.def
	python3 checks/signoff_result.py build/signoff/$(DESIGN).early/report.json PARTIAL

# ci steps in order, stopping at the first failure
CI_MUTANTS ?= 1
# The hand mutants and the faults of the RTL tests take about 10 min more and are left to
# make signoff. The compact part's port traffic with its bit at 0 and at 1 and its issue unit's
# proof take about a minute and run here. The flow steps place release 1.0's frozen RTL.
CI_STEPS = sources $(if $(filter 1,$(CI_MUTANTS)),mutants) counter-wrap lp-enable selector-random fix-traffic fix-issue-proof place check \
  floorplan-chain-end-fault equiv early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	  else result=failed; failed=$$((failed + 1)); fi; \
	  echo "ci: $$step $$result in $$(($$(date +%s) - start)) s"; \
	  [ $$result = passed ] || break; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: equiv sources mutants early ci

# own checks of the layout
include tools/checks.mk

CHECKS := $(BUILD)/checks
CHECK_DESIGN ?= $(BUILD)/place.odb
CHECK_SPEF ?=
CHECK_NETLIST := $(CHECKS)/$(notdir $(CHECK_DESIGN)).v
CELL_MODELS := $(CHECKS)/cells.v
GATE_MODELS := tb/cells/ICGx4_ASAP7_75t_L.sv tb/macros/fakeregfile_32x46.sv tb/macros/fakeregfile_128x64.sv
BENCH_MODELS := tb/wfu_fault_pkg.sv $(GATE_MODELS)

# targets that the sign-off does not measure
SLVT_PCT := 25
CLOCK_INSERTION_PS := 350
CLOCK_SKEW_PS := 80
CLOCK_SLEW_PS := 60
IR_PCT := 3
IR_SCALE := 1.25
IR_RUN ?= build/signoff/$(DESIGN)

# the sign-off analyses drop at the typical corner
IR_SUPPLY := 0.7

$(CHECK_NETLIST): $(CHECK_DESIGN) checks/netlist.tcl checks/read_design.tcl
	mkdir -p $(@D)
	CHECK_DESIGN=$< CHECK_NETLIST=$@ $(LAYOUT) checks/netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(CELL_MODELS): $(BUILD)/synth.v $(CHECK_NETLIST) tests/cell_models.py tools/checks.mk tools/cell_models.tcl
	python3 tests/cell_models.py --netlist $(BUILD)/synth.v --netlist $(CHECK_NETLIST) \
	  $(addprefix --extra ,$(GATE_MODELS)) --writer "$(CELL_MODEL_WRITER)" --out $@

# Spare flops are told by name and may stay off the chains until the spare table of a metal fix
# lists them. The pattern matches nothing in a build without spares.
SCAN_SPARES ?= spare_g[0-9]+_flop
SCAN_USED ?=

scan-sim: $(CHECK_NETLIST) $(CELL_MODELS)
	python3 checks/scan_sim.py --netlist $(CHECK_NETLIST) --models $(CELL_MODELS) $(addprefix --extra ,$(BENCH_MODELS)) \
	  --simulator "$(SCAN_SIM)" --work $(CHECKS)/scan $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)') \
	  $(if $(SCAN_USED),--used $(SCAN_USED))

fourstate: $(BUILD)/synth.v $(CHECK_NETLIST) $(CELL_MODELS)
	python3 checks/fourstate.py --netlist $(BUILD)/synth.v --netlist $(CHECK_NETLIST) --models $(CELL_MODELS) \
	  $(addprefix --models ,$(BENCH_MODELS)) --simulator "$(FOUR_STATE_SIM)" --work $(CHECKS)/fourstate

slvt: $(CHECK_NETLIST)
	python3 checks/slvt_check.py $(CHECK_NETLIST) --limit $(SLVT_PCT)

clock-check: $(CHECK_DESIGN)
	mkdir -p $(CHECKS)
	CHECK_DESIGN=$(CHECK_DESIGN) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(FUNC_SDC) CHECK_CORNERS="ss tt ff" \
	CHECK_DEF=$(wildcard $(basename $(CHECK_DESIGN)).def) CHECK_VERILOG=$(wildcard $(basename $(CHECK_DESIGN)).v) \
	CHECK_INSERTION=$(CLOCK_INSERTION_PS) CHECK_SKEW=$(CLOCK_SKEW_PS) CHECK_SLEW=$(CLOCK_SLEW_PS) \
	$(LAYOUT) checks/clock_check.tcl > $(CHECKS)/clock.log 2>&1 \
	  || { grep -E '^(clock check|clk|hclk|FAIL)' $(CHECKS)/clock.log || tail -20 $(CHECKS)/clock.log; exit 1; }
	grep -E '^(clock check|input|clk|hclk)' $(CHECKS)/clock.log
	grep '^PASS clock' $(CHECKS)/clock.log

# clock latency of the hand-off models beside the measured insertion
# The models are not prerequisites, so that this report never rebuilds the views; a missing
# one fails it.
LATENCY_LIBS := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib)

liberty-latency:
	python3 checks/liberty_latency.py $(LATENCY_LIBS) --insertion $(CHECKS)/clock.log --ports

# a part may ask for a table of the drop by region as well, as COLUMNSxROWS
IR_REGIONS ?=

ir-list:
	python3 checks/ir_list.py --run $(IR_RUN) --supply $(IR_SUPPLY) --scale $(IR_SCALE) --limit $(IR_PCT) --out $(CHECKS)/ir \
	  --def $(BUILD)/final.def --netlist $(BUILD)/final.v $(if $(IR_REGIONS),--regions $(IR_REGIONS))

.PHONY: scan-sim fourstate slvt clock-check liberty-latency ir-list

# floorplan targets on the routed design, whose fill takes every free site
floorplan-routed: $(BUILD)/final.def
	python3 checks/floorplan_check.py --def $(BUILD)/final.def --routed --aspect-ratio $(ASPECT_RATIO) --setup flow/setup.tcl \
	  $(if $(SCAN_USED),--used $(SCAN_USED))

.PHONY: floorplan-routed

# chain ends on a faulted copy of the placed or routed design
include checks/scan_ends.mk

# whole sign-off and the own checks on the routed design of each part
# The 1.0 GHz grade and the low-power part are release 1.1's function with the mends, built
# from patched copies, and the compact part is the low-power part with the issue port's gate
# bit in its own outline. Releases 1.0 and 1.1 and the metal fixes are built at the commit that
# the README names.
# Every step runs even after one fails, so that one run lists all the misses. The sign-off
# step passes on its command's exit code alone.
SIGNOFF_CHECKS := scan-sim fourstate slvt clock-check liberty-latency ir-list paths floorplan-routed floorplan-chain-end-fault
SIGNOFF_CONFIG ?= $(DESIGN)
SIGNOFF_LOG := $(BUILD)/logs/signoff.log

# tests outside the sign-off's bench, run after the checks of each build
TEST_CHECKS = counter-wrap counter-wrap-faults eco-mutants bench-faults lp-enable lp-enable-faults selector-random

# The sign-off runs go side by side, at most SIGNOFF_PARALLEL at a time with SIGNOFF_THREADS
# each, and the own checks follow one configuration at a time. Six at once held 46.6 GB
# resident when the machine's 47 GB ran out and one run was killed (run r29); four at a time
# used at most 35.1 GB (run r30).
SIGNOFF_THREADS ?= 2
SIGNOFF_PARALLEL ?= 4
SIGNOFF_CONFIGS = $(GRADE_CONFIG) $(LP_CONFIG) $(COMPACT_CONFIG)

.PHONY: signoff signoff-run
signoff: grade-views lp-views compact-views
	@failed=0; results=; \
	level_of() { \
	  case $$1 in \
	    $(GRADE_CONFIG)) build=$(GRADE_BUILD); level="$(GRADE_LEVEL)";; \
	    $(LP_CONFIG)) build=$(LP_BUILD); level="$(LP_LEVEL)";; \
	    *) build=$(COMPACT_BUILD); level="$(COMPACT_LEVEL)";; \
	  esac; \
	}; \
	for config in $(SIGNOFF_CONFIGS); do \
	  while [ $$(jobs -pr | wc -l) -ge $(SIGNOFF_PARALLEL) ]; do wait -n; done; \
	  level_of $$config; \
	  mkdir -p $$build/logs; rm -f $$build/logs/signoff.status; \
	  { $(MAKE) --no-print-directory signoff-run $$level SIGNOFF_CONFIG=$$config THREADS=$(SIGNOFF_THREADS) \
	      > $$build/logs/signoff-make.log 2>&1; echo $$? > $$build/logs/signoff.status; } & \
	done; \
	wait; \
	for config in $(SIGNOFF_CONFIGS); do \
	  level_of $$config; \
	  if [ "$$(cat $$build/logs/signoff.status 2>/dev/null)" = 0 ]; then result=passed; \
	  else result=failed; failed=$$((failed + 1)); fi; \
	  results="$$results$$config signoff-run $$result"$$'\n'; \
	  for step in $(SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$step $$level SIGNOFF_CONFIG=$$config CHECK_DESIGN=$$build/final.odb \
	      CHECK_SPEF=$$build/final.spef IR_RUN=build/signoff/$$config PATH_SIGNOFF=build/signoff/$$config/report.json \
	      CHAIN_END_DEF=$$build/final.def CHAIN_END_FLAGS=--routed; \
	    then result=passed; else result=failed; failed=$$((failed + 1)); fi; \
	    results="$$results$$config $$step $$result"$$'\n'; \
	  done; \
	done; \
	for item in $(GRADE_CHECKS:%=$(GRADE_CONFIG)/%) $(LP_CHECKS:%=$(LP_CONFIG)/%) \
	  $(COMPACT_CHECKS:%=$(COMPACT_CONFIG)/%) $(TEST_CHECKS:%=tests/%); do \
	  if $(MAKE) --no-print-directory $${item#*/}; then result=passed; else result=failed; failed=$$((failed + 1)); fi; \
	  results="$${results}$${item%%/*} $${item#*/} $$result"$$'\n'; \
	done; \
	for build in $(GRADE_BUILD) $(LP_BUILD) $(COMPACT_BUILD); do \
	  grep '^SIGNOFF ' $$build/logs/signoff.log || { echo "no sign-off verdict in $$build/logs/signoff.log"; failed=$$((failed + 1)); }; \
	done; \
	printf '%s' "$$results"; \
	[ $$failed -eq 0 ]

# SIGNOFF_ARGS passes options such as --record to the sign-off command.
SIGNOFF_ARGS ?=

signoff-run:
	mkdir -p $(BUILD)/logs
	signoff run signoff/$(SIGNOFF_CONFIG).toml -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG)

# functional ECO of release 1.1
include eco.mk

# 1.0 GHz grade of release 1.2
include grade.mk

# low-power part of release 1.3
include lp.mk

# compact part of release 1.4, with the gate bit of release 1.5
include compact.mk

# tests outside the sign-off's bench: hand mutants, counter wrap, the part's clock enables
include tests/mutants.mk

# the selector alone under random pool traffic
include tests/selector.mk
include tests/lp_enable.mk

# hand-off folder and committed views
include handoff.mk
