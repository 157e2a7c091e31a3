# Floorplan with the signal pins of a committed abstract
# A design that must fit the slot of an earlier release builds the floorplan as usual and then
# moves every signal pin to its shape in that release's LEF abstract, so that both abstracts
# agree whatever the new netlist makes of the automatic pin placement. A pin of the design
# that the abstract lacks, or one of the abstract that the design lacks, stops the stage.

source [file join [file dirname [info script]] floorplan.tcl]

source [file join [file dirname [info script]] abstract_pins.tcl]

set pins [abstract_pins $::env(PIN_ABSTRACT)]
set design_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  lappend design_pins [$bterm getName]
}
foreach name $design_pins {
  if {![dict exists $pins $name]} { error "pin $name is not in $::env(PIN_ABSTRACT)" }
}
if {[dict size $pins] != [llength $design_pins]} {
  error "$::env(PIN_ABSTRACT) has [dict size $pins] signal pins and the design [llength $design_pins]"
}
# Each pin keeps the placement status that the floorplan gave it, so that only locations change.
dict for {name shape} $pins {
  lassign $shape layer lx ly ux uy
  set bpins [[$block findBTerm $name] getBPins]
  set status [[lindex $bpins 0] getPlacementStatus]
  place_pin -pin_name $name -layer $layer -location [list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]] \
    -pin_size [list [expr {$ux - $lx}] [expr {$uy - $ly}]]
  foreach bpin [[$block findBTerm $name] getBPins] { $bpin setPlacementStatus $status }
}
puts "floorplan: [dict size $pins] signal pins placed as in $::env(PIN_ABSTRACT)"

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
