# Floorplan of an outline of its own with the pin order of a committed abstract
# The floorplan places the pins for the new outline as usual. Each edge's pins then take the
# order that they have along the same edge of the abstract, so that a chip that routes to the
# earlier slot meets the same sequence. The issue port keeps its places. clk and rst_n keep the
# north centre, with the intake pins spread around them as in the abstract, and the west pins
# are spread clear of the lane register file flush with the west edge, which the automatic
# placement does not avoid. A pin that lies on another edge than in the abstract, or that only
# one of the two has, stops the stage.

source [file join [file dirname [info script]] floorplan.tcl]

proc edge_of {lx ly ux uy width height} {
  if {$lx <= 0} { return west }
  if {$ux >= $width} { return east }
  if {$ly <= 0} { return south }
  if {$uy >= $height} { return north }
  return ""
}

# pins of the abstract: edge and place along it, in microns
source [file join [file dirname [info script]] abstract_pins.tcl]
set channel [open $::env(PIN_ABSTRACT)]
set text [read $channel]
close $channel
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> abstract_width abstract_height]} {
  error "no SIZE in $::env(PIN_ABSTRACT)"
}
set abstract {}
dict for {name shape} [abstract_pins $::env(PIN_ABSTRACT)] {
  lassign $shape -> lx ly ux uy
  set edge [edge_of $lx $ly $ux $uy $abstract_width $abstract_height]
  if {$edge eq ""} { error "abstract pin $name lies on no edge" }
  dict set abstract $name [list $edge [expr {$edge in {north south} ? ($lx + $ux) / 2.0 : ($ly + $uy) / 2.0}]]
}

# places that the floorplan gave, by edge
set die [$block getDieArea]
set slots {}
set design_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr design_pins
  if {![dict exists $abstract $name]} { error "pin $name is not in $::env(PIN_ABSTRACT)" }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set edge [edge_of [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$die xMax] [$die yMax]]
  lassign [dict get $abstract $name] abstract_edge
  if {$edge ne $abstract_edge} { error "pin $name lies on the $edge edge, and on the $abstract_edge edge of the abstract" }
  dict lappend slots $edge [list [expr {($edge in {north south}) ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}] \
    [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}] [$bpin getPlacementStatus]]
  dict lappend edge_pins $edge $name
}
if {$design_pins != [dict size $abstract]} {
  error "$::env(PIN_ABSTRACT) has [dict size $abstract] signal pins and the design $design_pins"
}

# nearest routing track of a layer to a place along an edge, in microns
proc track_of {layer edge along} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  expr {($first + round(($along * $dbu - $first) / double($pitch)) * $pitch) / double($dbu)}
}

# Pins spread evenly in order over a list of spans along one edge, at a fixed coordinate across it.
proc spread_over {names spans across edge layer width height status} {
  set length 0.0
  foreach {low high} $spans { set length [expr {$length + $high - $low}] }
  set step [expr {$length / [llength $names]}]
  set position [expr {$step / 2}]
  foreach name $names {
    set offset $position
    foreach {low high} $spans {
      if {$offset <= $high - $low} break
      set offset [expr {$offset - ($high - $low)}]
    }
    set along [track_of $layer $edge [expr {$low + $offset}]]
    set location [expr {$edge eq "west" ? [list $across $along] : [list $along $across]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
    foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] { $bpin setPlacementStatus $status }
    set position [expr {$position + $step}]
  }
}

# spans of an interval that keep clear of a list of excluded spans
proc clear_spans {low high excluded} {
  set spans {}
  foreach {start end} [lsort -real -stride 2 -index 0 $excluded] {
    if {$end <= $low || $start >= $high} continue
    if {$start > $low} { lappend spans $low $start }
    set low [expr {max($low, $end)}]
  }
  if {$high > $low} { lappend spans $low $high }
  return $spans
}

set ordered {}
foreach edge [dict keys $slots] {
  set keyed [lmap name [dict get $edge_pins $edge] { list $name [lindex [dict get $abstract $name] 1] }]
  dict set ordered $edge [lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }]
}

# south: the issue port keeps the places of the floorplan, whose lane groups run in order
set places [lsort -integer -index 0 [dict get $slots south]]
foreach name [dict get $ordered south] place $places {
  lassign $place -> layer x y width height status
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  foreach bpin [[$block findBTerm $name] getBPins] { $bpin setPlacementStatus $status }
}

# north: clk and rst_n keep the centre, and the intake pins on either side and between them
# take the intake span less the directory stacks with their halos
set names [dict get $ordered north]
set reset_rank [lsearch -exact $names rst_n]
set clock_rank [lsearch -exact $names clk]
if {$reset_rank < 0 || $clock_rank < $reset_rank} { error "the abstract has no rst_n west of clk on the north edge" }
lassign [lindex [dict get $slots north] 0] -> layer x y width height status
set reset_x [expr {[[[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox] xMin] / double($dbu) + $width / 2}]
set clock_x [expr {[[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin] / double($dbu) + $width / 2}]
set excluded {}
foreach name $dir_rams {
  set box [[$block findInst $name] getBBox]
  lappend excluded [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}]
}
set gap 0.096
spread_over [lrange $names 0 [expr {$reset_rank - 1}]] [clear_spans $intake_x0 [expr {$reset_x - $gap}] $excluded] \
  $y north $layer $width $height $status
spread_over [lrange $names [expr {$reset_rank + 1}] [expr {$clock_rank - 1}]] [list [expr {$reset_x + $gap}] [expr {$clock_x - $gap}]] \
  $y north $layer $width $height $status
spread_over [lrange $names [expr {$clock_rank + 1}] end] [clear_spans [expr {$clock_x + $gap}] $intake_x1 $excluded] \
  $y north $layer $width $height $status

# west: the pins keep clear of any register file flush with the west core edge and its halo
lassign [lindex [dict get $slots west] 0] -> layer x y width height status
set low [expr {$core_ly + 1.0}]
foreach name [concat $dir_rams $lane_rams] {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] <= [[$block getCoreArea] xMin]} { set low [expr {max($low, [$box yMax] / double($dbu) + $halo + 1.0)}] }
}
spread_over [dict get $ordered west] [list $low [expr {$core_uy - 1.0}]] $x west $layer $width $height $status

foreach edge {south north west} {
  puts "floorplan: [llength [dict get $ordered $edge]] pins on the $edge edge in the order of $::env(PIN_ABSTRACT)"
}
if {[dict size $slots] != 3} { error "pins on the edges [dict keys $slots], expected south, north and west" }

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
