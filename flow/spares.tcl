# spare cells for metal-only fixes
# Groups stand on a grid of SPARE_COLUMNS x SPARE_ROWS points over the core. A point that
# falls on a register file or its halo moves sideways to the nearer free edge. Every spare
# input is tied low through one of the group's two tie cells, and every output is left open.
# Each cell's entry gives its master, its row in the group, its tie and its inputs.
# The gates and ties are dont_touch, so that repair neither sizes nor removes them. Their nets
# are not, because the router leaves a dont_touch net unrouted. The flop stays free, because
# the tree builder stops on a dont_touch register, and it joins no scan chain until a fix
# needs it.
set spare_cells {
  flop SDFHx1_ASAP7_75t_L 0 tie0 {D SI SE CLK}
  nand0 NAND2xp5_ASAP7_75t_L 0 tie0 {A B}
  nand1 NAND2xp5_ASAP7_75t_L 0 tie0 {A B}
  nand2 NAND2xp5_ASAP7_75t_L 0 tie0 {A B}
  nand3 NAND2xp5_ASAP7_75t_L 0 tie0 {A B}
  nand4 NAND2xp5_ASAP7_75t_L 0 tie0 {A B}
  nand5 NAND2xp5_ASAP7_75t_L 0 tie0 {A B}
  tie0 TIELOx1_ASAP7_75t_L 0 {} {}
  nor0 NOR2xp33_ASAP7_75t_L 1 tie1 {A B}
  nor1 NOR2xp33_ASAP7_75t_L 1 tie1 {A B}
  nor2 NOR2xp33_ASAP7_75t_L 1 tie1 {A B}
  nor3 NOR2xp33_ASAP7_75t_L 1 tie1 {A B}
  nor4 NOR2xp33_ASAP7_75t_L 1 tie1 {A B}
  nor5 NOR2xp33_ASAP7_75t_L 1 tie1 {A B}
  inv0 INVx1_ASAP7_75t_L 1 tie1 {A}
  inv1 INVx1_ASAP7_75t_L 1 tie1 {A}
  inv2 INVx1_ASAP7_75t_L 1 tie1 {A}
  ao22 AO22x1_ASAP7_75t_L 1 tie1 {A1 A2 B1 B2}
  ao21 AO21x1_ASAP7_75t_L 1 tie1 {A1 A2 B}
  buf BUFx2_ASAP7_75t_L 1 tie1 {A}
  tie1 TIELOx1_ASAP7_75t_L 1 {} {}
}

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]
set spare_row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set spare_site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]

# register files with their halos, in database units
set spare_keepouts {}
set spare_halo [expr {round(1.08 * $spare_dbu)}]
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spare_keepouts [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
    [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
}

# group width: the longer of its two rows
set spare_row_widths {0 0}
foreach {role master line tie pins} $spare_cells {
  lset spare_row_widths $line [expr {[lindex $spare_row_widths $line] + [[[ord::get_db] findMaster $master] getWidth]}]
}
set spare_width [tcl::mathfunc::max {*}$spare_row_widths]

set spare_columns $::env(SPARE_COLUMNS)
set spare_rows $::env(SPARE_ROWS)
set core_dx [expr {[$spare_core xMax] - [$spare_core xMin]}]
set core_dy [expr {[$spare_core yMax] - [$spare_core yMin]}]
set group 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$spare_core xMin] + round(($column + 0.5) * $core_dx / $spare_columns) - $spare_width / 2}]
    set y [expr {[$spare_core yMin] + round(($row + 0.5) * $core_dy / $spare_rows)}]
    foreach keepout $spare_keepouts {
      lassign $keepout lx ly ux uy
      if {$x + $spare_width <= $lx || $x >= $ux || $y + 2 * $spare_row_height <= $ly || $y >= $uy} continue
      if {$x + $spare_width / 2 - $lx < $ux - $x - $spare_width / 2} {
        set x [expr {$lx - $spare_width}]
      } else {
        set x $ux
      }
    }
    set x [expr {max([$spare_core xMin], min($x, [$spare_core xMax] - $spare_width))}]
    set x [expr {[$spare_core xMin] + ($x - [$spare_core xMin]) / $spare_site_width * $spare_site_width}]
    set y [expr {[$spare_core yMin] + ($y - [$spare_core yMin]) / $spare_row_height * $spare_row_height}]

    set prefix [format spare_g%02d $group]
    foreach net {tie0 tie1} {
      set tie_net($net) [odb::dbNet_create $spare_block ${prefix}_low[string index $net end]]
    }
    set offsets {0 0}
    foreach {role master line tie pins} $spare_cells {
      set cell [odb::dbInst_create $spare_block [[ord::get_db] findMaster $master] ${prefix}_$role]
      $cell setLocation [expr {$x + [lindex $offsets $line]}] [expr {$y + $line * $spare_row_height}]
      $cell setPlacementStatus PLACED
      lset offsets $line [expr {[lindex $offsets $line] + [[$cell getMaster] getWidth]}]
      if {$tie eq ""} {
        [$cell findITerm L] connect $tie_net($role)
      } else {
        foreach pin $pins { [$cell findITerm $pin] connect $tie_net($tie) }
      }
      if {$role ne "flop"} { $cell setDoNotTouch 1 }
    }
    puts [format "spare group %s at %.2f %.2f" $prefix [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}]]
    incr group
  }
}
global_connect
puts "spare cells: $group groups of [expr {[llength $spare_cells] / 5 - 2}] cells and two ties"
