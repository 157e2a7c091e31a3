read_db $::env(ROUTE_DB)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set reports $::env(STAGE_REPORTS)
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# extracted timing of the routed design
# The parasitics go through a SPEF, as in the final stage, since only a SPEF that is read back
# annotates every corner.
define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
extract $reports/eco_before.spef

proc timing_summary {when} {
  foreach corner {ss ff} {
    puts [format "eco %s at %s: setup %.1f total %.1f, hold %.1f total %.1f" $when $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set fanouts [sta::max_fanout_violation_count]
  puts "eco $when: $slews slew, $caps capacitance and $fanouts fanout violations"
  return [list [worst_slack -max -corner ss] [worst_slack -min -corner ff] [expr {$slews + $caps + $fanouts}]]
}

lassign [timing_summary before] setup hold limits
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_before.txt
report_checks -corner ff -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_before.txt

# nothing to fix
# The routed database is passed on as it is, so that the final stage reads the same bytes.
if {$setup >= $setup_margin && $hold >= $hold_margin && $limits == 0} {
  puts "eco: setup at SS, hold at FF, slew, capacitance and fanout meet their margins; the routed database passes unchanged"
  file copy -force $::env(ROUTE_DB) $::env(STAGE_DB)
  file copy -force $::env(ROUTE_DEF) $::env(STAGE_DEF)
  exit
}

# cells before the changes
# Fill is taken out and put back at the end. The master and location of every cell are kept,
# so that only new and resized cells move in legalization and only their nets are rerouted.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# repair
# The hold delay cells are freed for hold repair alone, as in the clock-tree stage.
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin

# legalization of the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets to reroute
# The wires of every net on a new, resized or moved cell are removed, so that the router
# routes them again from their new pins and no wire ends on a pin that is no longer there.
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $now} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}]
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $added cells added, $changed resized or moved, $removed removed, [dict size $touched] nets to reroute"
global_route -end_incremental

# fill and detailed route
# The threshold-voltage stage may have left rvt cells, and a gap beside one takes an rvt filler.
fill_rows {L SL R}
route_detail $reports/eco_drc.rpt

# extracted timing after the changes
extract $reports/eco_after.spef
timing_summary after
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_after.txt
report_checks -corner ff -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_after.txt
report_clock_sinks clk {ss tt ff}
report_design_area

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
