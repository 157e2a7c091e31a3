# Floorplan of an outline of its own with the pin order of a committed abstract
# The floorplan places the pins for the new outline as usual. Each edge then keeps the places
# that it was given, and its pins take them in the order that they have along the same edge of
# the abstract, so that a chip that routes to the earlier slot meets the same sequence. A pin
# that lies on another edge than in the abstract, or that only one of the two has, stops the
# stage.

source [file join [file dirname [info script]] floorplan.tcl]

proc edge_of {lx ly ux uy width height} {
  if {$lx <= 0} { return west }
  if {$ux >= $width} { return east }
  if {$ly <= 0} { return south }
  if {$uy >= $height} { return north }
  return ""
}

# pins of the abstract: edge and place along it, in microns
set channel [open $::env(PIN_ABSTRACT)]
set text [read $channel]
close $channel
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> abstract_width abstract_height]} {
  error "no SIZE in $::env(PIN_ABSTRACT)"
}
set abstract {}
set name ""
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set name [lindex $words 1]; set use ""; set rects {} }
    USE { set use [lindex $words 1] }
    RECT { if {$name ne ""} { lappend rects [lrange $words 1 4] } }
    END {
      if {$name eq "" || [lindex $words 1] ne $name} continue
      if {$use eq "SIGNAL"} {
        if {[llength $rects] != 1} { error "abstract pin $name has [llength $rects] shapes, not one" }
        lassign [lindex $rects 0] lx ly ux uy
        set edge [edge_of $lx $ly $ux $uy $abstract_width $abstract_height]
        if {$edge eq ""} { error "abstract pin $name lies on no edge" }
        dict set abstract $name [list $edge [expr {$edge in {north south} ? ($lx + $ux) / 2.0 : ($ly + $uy) / 2.0}]]
      }
      set name ""
    }
  }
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

# each edge's pins in the abstract's order on its own places
foreach edge [dict keys $slots] {
  set places [lsort -integer -index 0 [dict get $slots $edge]]
  set keyed [lmap name [dict get $edge_pins $edge] { list $name [lindex [dict get $abstract $name] 1] }]
  set names [lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }]
  foreach name $names place $places {
    lassign $place -> layer x y width height status
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    foreach bpin [[$block findBTerm $name] getBPins] { $bpin setPlacementStatus $status }
  }
  puts "floorplan: [llength $names] pins on the $edge edge in the order of $::env(PIN_ABSTRACT)"
}

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
