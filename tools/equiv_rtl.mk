# the grade's RTL, release 1.1's with the mends, against the low-power part's, module by module
# Modules whose text the part leaves alone must prove equal in both directions. The changed
# modules are compared for the record: ports, registers and the first differences.
EQUIV_RTL_UNITS ?= wfu_lookup:SETS=$(SETS) wfu_commit:SETS=$(SETS) wfu_issue:SETS=$(SETS) wfu_regs:SETS=$(SETS) \
  wfu_bist wfu_ahb_bridge wfu_dir_ram wfu_lane_ram wfu_sync wfu_sync:WIDTH=2 wfu_reset_sync wfu_clock_gate
EQUIV_RTL_CHANGED ?= wfu_selector:SETS=$(SETS) wfu_pool_array:SETS=$(SETS) wfu_intake:SETS=$(SETS)
EQUIV_RTL_WALL_S ?= 600
EQUIV_RTL_CHANGED_WALL_S ?= 300

.PHONY: lp-rtl-equiv
lp-rtl-equiv: grade-sources lp-sources
	EQUIV_RTL_UNITS="$(EQUIV_RTL_UNITS)" EQUIV_RTL_CHANGED="$(EQUIV_RTL_CHANGED)" EQUIV_RTL_WALL_S=$(EQUIV_RTL_WALL_S) \
	  EQUIV_RTL_CHANGED_WALL_S=$(EQUIV_RTL_CHANGED_WALL_S) \
	  tools/equiv_rtl.sh $(GRADE_SRC)/design.json $(LP_SRC)/design.json $(LP_BUILD)/rtl_equiv

# the low-power part's RTL against the compact part's: every module but the issue unit and the
# register block must prove equal, and those two, which take the gate bit, are compared for the
# record (the issue unit's own proof is fix-issue-proof)
COMPACT_RTL_UNITS ?= wfu_lookup:SETS=$(SETS) wfu_commit:SETS=$(SETS) wfu_selector:SETS=$(SETS) \
  wfu_pool_array:SETS=$(SETS) wfu_intake:SETS=$(SETS) wfu_bist wfu_ahb_bridge wfu_dir_ram wfu_lane_ram wfu_sync \
  wfu_sync:WIDTH=2 wfu_reset_sync wfu_clock_gate
COMPACT_RTL_CHANGED ?= wfu_issue:SETS=$(SETS) wfu_regs:SETS=$(SETS)

.PHONY: compact-rtl-equiv
compact-rtl-equiv: lp-sources compact-sources
	EQUIV_RTL_UNITS="$(COMPACT_RTL_UNITS)" EQUIV_RTL_CHANGED="$(COMPACT_RTL_CHANGED)" EQUIV_RTL_WALL_S=$(EQUIV_RTL_WALL_S) \
	  EQUIV_RTL_CHANGED_WALL_S=$(EQUIV_RTL_CHANGED_WALL_S) \
	  tools/equiv_rtl.sh $(LP_SRC)/design.json $(COMPACT_SRC)/design.json $(COMPACT_BUILD)/rtl_equiv
