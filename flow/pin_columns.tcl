# register-file pin columns
# Where an M5 track falls on a register file's M4 pins, the router drops vias onto them whose
# landings come within spacing of the macro's own M4 supply rails, which end 24 nm inside the
# pins. M5 is blocked over each pin column, so that every pin is entered along M4. The boxes of
# the pin columns are returned by register file.
proc block_pin_columns {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m5 [[ord::get_db_tech] findLayer M5]
  set columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set lx 1e12
    set ux -1e12
    set ly 1e12
    set uy -1e12
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      set lx [expr {min($lx, [$box xMin])}]
      set ux [expr {max($ux, [$box xMax])}]
      set ly [expr {min($ly, [$box yMin])}]
      set uy [expr {max($uy, [$box yMax])}]
    }
    odb::dbObstruction_create $block $m5 [expr {$lx - round(0.05 * $dbu)}] $ly [expr {$ux + round(0.03 * $dbu)}] $uy
    lappend columns [list [$inst getName] $lx $ly $ux $uy]
  }
  return $columns
}
