# global-route congestion of a clock-tree database, by 10 um tile and by floorplan region
# Routes the database globally as flow/route.tcl does (layers, adjustment, the M5 blockage over
# each register file's pin column) and reads the usage and capacity of every gcell and layer
# from the database's gcell grid. Nothing is written back to the database.
#   CTS_DB        the clock-tree database (cts.odb)
#   SDC           constraints, read as route.tcl reads them
#   CONGESTION_TILES   TSV of the 10 um tiles
#   CONGESTION_TILE_UM tile size (default 10)
# Prints the region table and the tightest tiles and gcells. Usage here is that of the wires:
# the tracks that the supply grid, the macros and the layer adjustment block are taken off
# usage and capacity alike (see below).
read_db $::env(CTS_DB)
source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC)

set tile_um [expr {[info exists ::env(CONGESTION_TILE_UM)] ? $::env(CONGESTION_TILE_UM) : 10.0}]

# routing layers and the register-file pin columns, as in route.tcl
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment $signal_layers 0.25

source [file join [file dirname [info script]] pin_columns.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pin_boxes [block_pin_columns]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  lappend macros [list [$inst getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}

global_route -verbose

# floorplan regions, in um; the first that holds a gcell's centre takes it
# Pin edges: 4 um beside each register file's pin column, outside the macro. Lookup: between
# the two directory stacks (x 63.1 to 93.5) from y 60 up. Lanes: below the top of the
# lane-record register files (35.8 um). Selector band: x 50 to 100 between lanes and lookup.
# Pool/PC array: the rest of the core.
proc um {v} { expr {$v / double($::dbu)} }
set regions {}
foreach m $macros {
  lassign $m name lx ly ux uy
  lappend regions [list "over register files" [um $lx] [um $ly] [um $ux] [um $uy]]
}
foreach p $pin_boxes {
  lassign $p name lx ly ux uy
  lappend regions [list "register-file pin edges" [expr {[um $lx] - 4.0}] [um $ly] [expr {[um $ux] + 4.0}] [um $uy]]
}
lappend regions [list "lookup between directory stacks" 63.1 60.0 93.5 200.0]
lappend regions [list "lane area (south)" 0.0 0.0 200.0 35.8]
lappend regions [list "selector band (centre)" 50.0 35.8 100.0 60.0]
lappend regions [list "pool/PC array (west and east)" 0.0 0.0 200.0 200.0]

proc region_of {x y} {
  foreach r $::regions {
    lassign $r name lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} { return $name }
  }
  return "outside"
}

set grid [$block getGCellGrid]
set gx [$grid getGridX]
set gy [$grid getGridY]
set die [$block getDieArea]
lappend gx [$die xMax]
lappend gy [$die yMax]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} { lappend layers [$tech findLayer $name] }
set nx [expr {[llength $gx] - 1}]
set ny [expr {[llength $gy] - 1}]

# usage with every net routed
for {set i 0} {$i < $nx} {incr i} {
  for {set j 0} {$j < $ny} {incr j} {
    foreach layer $layers {
      set full($i,$j,[$layer getName]) [list [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
    }
  }
}

# The grid's usage holds the blocked tracks (supply grid, macros, the layer adjustment) beside
# the wires. The same routing with one signal net left gives the blocked part, which is taken
# off both usage and capacity; the database in memory is changed, never written.
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {!$kept} { set kept 1; continue }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}
global_route
set grid [$block getGCellGrid]

# per gcell: wire usage and free capacity over M2 to M7, the highest layer ratio, overflows
foreach key {use cap cells over hot} { array set r_$key {} ; array set t_$key {} }
set hottest {}
set gw [expr {([lindex $gx 1] - [lindex $gx 0]) / double($dbu)}]
set gh [expr {([lindex $gy 1] - [lindex $gy 0]) / double($dbu)}]
for {set i 0} {$i < $nx} {incr i} {
  set xc [expr {([lindex $gx $i] + [lindex $gx [expr {$i + 1}]]) / 2.0 / $dbu}]
  for {set j 0} {$j < $ny} {incr j} {
    set yc [expr {([lindex $gy $j] + [lindex $gy [expr {$j + 1}]]) / 2.0 / $dbu}]
    set use 0.0
    set cap 0.0
    set worst 0.0
    set over 0
    foreach layer $layers {
      lassign $full($i,$j,[$layer getName]) c u
      set blocked [$grid getUsage $layer $i $j]
      set u [expr {max(0.0, $u - $blocked)}]
      set c [expr {max(0.0, $c - $blocked)}]
      set use [expr {$use + $u}]
      set cap [expr {$cap + $c}]
      if {$c > 0} { set worst [expr {max($worst, $u / $c)}] } elseif {$u > 0} { set worst 9.99 }
      if {$u > $c} { incr over }
    }
    set reg [region_of $xc $yc]
    set tile "[expr {int($xc / $tile_um)}] [expr {int($yc / $tile_um)}]"
    foreach {arr k} [list r $reg t $tile] {
      foreach {key v} [list use $use cap $cap cells 1 over $over hot [expr {$worst >= 0.9}]] {
        set var ${arr}_$key
        if {![info exists ${var}($k)]} { set ${var}($k) 0 }
        set ${var}($k) [expr {[set ${var}($k)] + $v}]
      }
    }
    if {$cap > 0} { lappend hottest [list [expr {$use / $cap}] $xc $yc $reg $worst] }
  }
}

# region table
set total_use 0.0
set total_cap 0.0
puts "region table: wire usage over the capacity left by the supply grid, macros and adjustment (M2-M7)"
puts [format "%-34s %7s %9s %9s %9s %9s %9s" region gcells "area_um2" "usage_%" "free/um2" "gc>=90%" overflow]
foreach r [lsort [array names r_use]] {
  set area [expr {$r_cells($r) * $gw * $gh}]
  set pct [expr {$r_cap($r) > 0 ? 100.0 * $r_use($r) / $r_cap($r) : 0.0}]
  puts [format "%-34s %7d %9.0f %9.1f %9.1f %9d %9d" $r $r_cells($r) $area $pct [expr {$r_cap($r) / $area}] $r_hot($r) $r_over($r)]
  set total_use [expr {$total_use + $r_use($r)}]
  set total_cap [expr {$total_cap + $r_cap($r)}]
}
puts [format "%-34s %7s %9s %9.1f" "all" "" "" [expr {100.0 * $total_use / $total_cap}]]

# tiles
set out [open $::env(CONGESTION_TILES) w]
puts $out "tile_x_um\ttile_y_um\tgcells\tusage_pct\tgcells_ge_90pct\toverflow_layers"
set tile_rows {}
foreach t [array names t_use] {
  lassign $t tx ty
  set pct [expr {$t_cap($t) > 0 ? 100.0 * $t_use($t) / $t_cap($t) : 0.0}]
  lappend tile_rows [list [expr {$tx * $tile_um}] [expr {$ty * $tile_um}] $t_cells($t) $pct $t_hot($t) $t_over($t)]
}
foreach row [lsort -real -index 1 [lsort -real -index 0 $tile_rows]] {
  lassign $row x y n pct hot over
  puts $out [format "%g\t%g\t%d\t%.1f\t%d\t%d" $x $y $n $pct $hot $over]
}
close $out
puts "tightest tiles (${tile_um} um, usage over M2-M7):"
foreach row [lrange [lsort -real -decreasing -index 3 $tile_rows] 0 7] {
  lassign $row x y n pct hot over
  puts [format "  tile (%g, %g) %.1f%% usage, %d gcells at 90%% or more on some layer, %d overflowing layer-gcells [region_of [expr {$x + $tile_um / 2.0}] [expr {$y + $tile_um / 2.0}]]" $x $y $pct $hot $over]
}
puts "tightest gcells:"
foreach row [lrange [lsort -real -decreasing -index 0 $hottest] 0 4] {
  lassign $row pct x y reg worst
  puts [format "  (%.1f, %.1f) %.1f%% over M2-M7, worst layer %.0f%%, %s" $x $y [expr {100.0 * $pct}] [expr {100.0 * $worst}] $reg]
}
