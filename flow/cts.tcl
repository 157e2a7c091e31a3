read_db $::env(PLACE_DB)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock gates among their flops
# Placement leaves a gate where its enable logic pulls it. Each gate is moved to the centre
# of the flops that it drives, so that its output net stays short and the tree sees it as
# one tight cluster.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr moved
}
puts "clock gates moved to their flops: $moved"
detailed_placement
check_placement

# register files off the tree
# The tree builder would give the register files a tree of their own, balanced apart from
# the flops. Their clock pins are taken off here and hung on the register tree below.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}

# clock trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter $::env(CTS_SINK_DIAMETER) {*}$::env(CTS_ARGS)

# register files on the register tree
# Each register file gets a buffer beside its clock pins that is a sibling of the nearest
# leaf buffer of the tree, so that it is clocked like the flops around it. A leaf buffer is
# one that drives flop clock pins. Only leaves that reach the clk port through buffers alone
# qualify: a leaf behind a clock gate would clock the register file only while that gate is
# open.
proc ungated {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} continue
  if {![ungated [[$inst findITerm A] getNet]]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
puts "leaf buffers: [llength $leaves]"

# core strap pairs on M5
# Each pair is a VSS strap and the VDD strap beside it, given by the centre between them and
# the span of rows that they cross. The register-file grids use wider straps and are left out.
set core_strap_width [expr {round(0.12 * $dbu)}]
set strap_boxes {}
foreach net {VSS VDD} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] != $core_strap_width} continue
      lappend strap_boxes [list $net [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
set strap_pairs {}
foreach vss $strap_boxes {
  lassign $vss net lx ux ly uy
  if {$net ne "VSS"} continue
  foreach vdd $strap_boxes {
    lassign $vdd other vdd_lx vdd_ux vdd_ly vdd_uy
    if {$other ne "VDD" || $vdd_lx <= $ux || $vdd_lx - $ux > $core_strap_width} continue
    lappend strap_pairs [list [expr {($lx + $vdd_ux) / 2}] [expr {max($ly, $vdd_ly)}] [expr {min($uy, $vdd_uy)}]]
  }
}
puts "core strap pairs on M5: [llength $strap_pairs]"

# Each register-file clock buffer draws about 40 uA at the virus load, more than any cell near
# it. It is put across the first core strap pair outside the macro's halo, so that its supply
# pins sit on the strap vias and its current does not run along the rails of the cells between
# the halo and that strap.
proc strap_beside {pairs edge y side} {
  set best ""
  set best_distance 1e12
  foreach pair $pairs {
    lassign $pair centre ly uy
    if {$y < $ly || $y > $uy} continue
    set distance [expr {$side * ($centre - $edge)}]
    if {$distance < 0 || $distance >= $best_distance} continue
    set best $centre
    set best_distance $distance
  }
  return $best
}

# row whose span holds a height, so that a fixed cell is put on a legal row in its orientation
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  error "no row at y $y"
}

set halo 1.08
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_lx [[$block getCoreArea] xMin]
foreach macro $macros {
  set name [$macro getName]
  set pin_box [[$macro findITerm rclk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} { set best $distance; set nearest $leaf }
  }
  if {$nearest eq ""} { error "no ungated leaf buffer for $name" }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$macro findITerm $pin] connect $net
  }
  set box [$macro getBBox]
  set width [[$buffer getMaster] getWidth]
  if {[$macro getOrient] eq "MY"} {
    set side 1
    set edge [expr {[$box xMax] + round($halo * $dbu) + $width / 2}]
  } else {
    set side -1
    set edge [expr {[$box xMin] - round($halo * $dbu) - $width / 2}]
  }
  set centre [strap_beside $strap_pairs $edge $pin_y $side]
  if {$centre eq ""} { error "no core strap pair beside $name" }
  set x [expr {$core_lx + round(($centre - $width / 2 - $core_lx) / double($site_width)) * $site_width}]
  set row [row_at $pin_y]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [[$row getBBox] yMin]
  $buffer setPlacementStatus FIRM
  puts [format "%s: on %s beside leaf %s, %.1f um away, buffer centred at x %.3f on the strap pair at %.3f" \
    $name [$parent getName] [$nearest getName] [expr {$best / double($dbu)}] \
    [expr {($x + $width / 2) / double($dbu)}] [expr {$centre / double($dbu)}]]
}
global_connect
detailed_placement
check_placement

# scan chains regrouped by leaf net, where the part asks for it
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER) eq "1"} {
  source [file join [file dirname [info script]] scan_order.tcl]
}

estimate_parasitics -placement
report_clock_sinks clk {ss tt ff}
report_clock_sinks hclk {ss tt ff}
report_cts

# constraints behind the tree
# The port budgets take their reference pins from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {ss ff} {
  puts "before repair at $corner: setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}

# setup and hold repair
# The hold delay cells are barred with the other sub-unit cells for repair in general, and
# are freed for hold alone. About five of them are expected at each register file input.
repair_design
repair_timing -setup -setup_margin 20
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10

# Hold repair puts some delay cells on the shared part of input paths. Setup is repaired
# once more to win that back.
repair_timing -setup -setup_margin 20
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_clock_sinks clk {ss tt ff}
report_clock_sinks hclk {ss tt ff}
report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(STAGE_REPORTS)/cts_setup.txt
report_checks -corner ff -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(STAGE_REPORTS)/cts_hold.txt
foreach corner {ss tt ff} {
  puts "after repair at $corner: setup [worst_slack -max -corner $corner] total [total_negative_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
report_design_area

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
