# hand-off folder
# The routed design, its views and the reports of the last whole sign-off run are collected
# into one folder with a manifest. The rules use the views of the Makefile, so this file is
# included after them.
HANDOFF ?= build/handoff
HANDOFF_RUN ?= build/signoff/$(DESIGN)
HANDOFF_LOGS ?= $(BUILD)/logs
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_REPORTS := setup hold max_slew max_capacitance max_fanout
HANDOFF_CLOCKS := clk hclk
HANDOFF_BUMPS ?= signoff/$(DESIGN)_bumps.toml
HANDOFF_RELEASE ?= 1.0
HANDOFF_HOTSPOTS ?= runs/r06_ir_hot_spots.rst

HANDOFF_DESIGN := $(addprefix $(HANDOFF)/design/,final.odb final.def) $(VIEW_FILES:$(VIEWS)/%=$(HANDOFF)/design/%)
HANDOFF_SDC := $(HANDOFF_MODES:%=$(HANDOFF)/design/$(DESIGN)_%.sdc)
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_REPORTS:%=$(HANDOFF)/reports/timing/$(mode)/$(corner)/%.rpt)))
HANDOFF_IR := $(addprefix $(HANDOFF)/reports/ir/,ir_VDD.png ir_VSS.png ir_VDD.tsv ir_VSS.tsv ir_record.txt \
  $(if $(IR_REGIONS),ir_regions_VDD.tsv ir_regions_VSS.tsv))
HANDOFF_OTHER := $(addprefix $(HANDOFF)/reports/,report.json clock.log ir_hot_spots.rst handoff_check.log)
HANDOFF_FILES := $(HANDOFF_DESIGN) $(HANDOFF_TIMING) $(HANDOFF_IR) $(HANDOFF_OTHER)

.PHONY: handoff-folder views-commit
handoff-folder: $(HANDOFF)/MANIFEST.tsv

# routed database and views
$(HANDOFF)/design/final.odb $(HANDOFF)/design/final.def: $(HANDOFF)/design/%: $(BUILD)/%
	mkdir -p $(@D)
	cp $< $@

$(VIEW_FILES:$(VIEWS)/%=$(HANDOFF)/design/%): $(HANDOFF)/design/%: $(VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

# reports of the sign-off run
# report.json holds the verdict and the port skew of clk and hclk at every corner.
$(HANDOFF_TIMING) $(HANDOFF)/reports/report.json: $(HANDOFF)/reports/%: $(HANDOFF_RUN)/%
	mkdir -p $(@D)
	cp $< $@

# own clock check and IR lists
# Both are run by hand or by make signoff. Each records the checksums of what it judged, and
# the manifest step below takes them only if these equal the files handed over.
$(HANDOFF)/reports/clock.log: $(CHECKS)/clock.log
	grep -q '^clock check on $(BUILD)/final.odb, parasitics read from $(BUILD)/final.spef' $< \
	  || { echo "$< does not judge $(BUILD)/final.odb with $(BUILD)/final.spef"; exit 1; }
	grep -q '^PASS clock' $< || { echo "$< has no PASS line"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_IR): $(HANDOFF)/reports/ir/%: $(CHECKS)/ir/%
	mkdir -p $(@D)
	cp $< $@

# record of the IR hot spots of the layout that is handed over
$(HANDOFF)/reports/ir_hot_spots.rst: $(HANDOFF_HOTSPOTS)
	mkdir -p $(@D)
	cp $< $@

# supply pins and constraints of the hand-off
# The LEF must give VDD and VSS as M9 pins under every bump pad, and each mode's constraints
# must read at every corner with the hand-off netlist and the kit's Liberty alone.
$(HANDOFF)/reports/handoff_check.log: $(HANDOFF)/design/$(DESIGN).lef $(HANDOFF)/design/$(DESIGN).v $(HANDOFF_SDC) \
  $(HANDOFF_BUMPS) checks/handoff_check.py checks/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	python3 checks/handoff_check.py --lef $(HANDOFF)/design/$(DESIGN).lef --macro $(DESIGN) --bumps $(HANDOFF_BUMPS) \
	  $(addprefix --sdc ,$(HANDOFF_SDC)) > $(HANDOFF_LOGS)/handoff_check.log || { cat $(HANDOFF_LOGS)/handoff_check.log; exit 1; }
	for sdc in $(HANDOFF_SDC); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(HANDOFF_LOGS)/handoff_$$(basename $$sdc .sdc)_$$corner.log; \
	    HANDOFF_NETLIST=$(HANDOFF)/design/$(DESIGN).v HANDOFF_TOP=$(DESIGN) HANDOFF_SDC=$$sdc HANDOFF_CORNER=$$corner \
	    HANDOFF_CLOCKS="$(HANDOFF_CLOCKS)" HANDOFF_VTS="$(CELL_VTS)" $(LAYOUT) checks/handoff_sdc.tcl > $$log 2>&1 \
	      || { cat $(HANDOFF_LOGS)/handoff_check.log; grep '^FAIL' $$log || tail -20 $$log; exit 1; }; \
	    grep '^PASS' $$log >> $(HANDOFF_LOGS)/handoff_check.log; \
	  done; \
	done
	cp $(HANDOFF_LOGS)/handoff_check.log $@
	cat $@

# manifest
# It is written on every call, because the commit and the state of the tree change without
# any file of the folder changing.
HANDOFF_JUDGED := $(addprefix reports/clock.log:,def=design/final.def netlist=design/$(DESIGN).v \
  design=design/final.odb parasitics=design/$(DESIGN).spef) \
  $(addprefix reports/ir/ir_record.txt:,def=design/final.def netlist=design/$(DESIGN).v run=reports/report.json)

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) $(HANDOFF_RUN)/report.json checks/handoff_manifest.py FORCE
	python3 checks/handoff_manifest.py --folder $(HANDOFF) --run $(HANDOFF_RUN) --release $(HANDOFF_RELEASE) --out $@ \
	  --signed $(BUILD)/final.def=$(HANDOFF)/design/final.def --signed $(BUILD)/final.gds=$(HANDOFF)/design/$(DESIGN).gds \
	  $(foreach mode,$(HANDOFF_MODES),--signed $(SDC_DIR)/$(mode).sdc=$(SDC_DIR)/$(mode).sdc) \
	  $(addprefix --judged ,$(HANDOFF_JUDGED)) \
	  $(HANDOFF_FILES:$(HANDOFF)/%=%)

# committed views
# The text views are committed, so that the design above can take them without a layout run.
# The sign-off compares each with the one just built (signoff/wfu_rebuilt.toml).
COMMITTED_VIEWS := $(addprefix views/$(DESIGN),.lef _func.sdc _shift.sdc $(VIEW_CORNERS:%=_%.lib))

views-commit: $(COMMITTED_VIEWS)

$(COMMITTED_VIEWS): views/%: $(VIEWS)/% FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@
