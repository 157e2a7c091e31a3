# cells resized or added after synthesis, with the worst setup slack through each at SS
# Compares every instance of the final database with the same instance of the synthesized
# netlist. A cell is resized when its function is the same and its drive strength is not; a
# change of threshold flavour alone (the threshold-voltage stage's) is no resize, and a
# synthesized flop that placement made its scan twin (setup.tcl's scan_twin) keeps its function.
# Cells that the synthesized netlist lacks were added by the flow; those of the clock tree and
# the fill, decap and tap cells are left out, the rest are grouped by their name's prefix.
#   FINAL_DB, FINAL_SPEF   the routed database and its parasitics
#   SYNTH_NETLIST          synth.v of the same build
#   SDC                    the part's functional constraints
#   UPSIZED_LIST           TSV of every listed cell
# Names are compared without the database's escapes.
# Timing as flow/path_report.tcl times the routed design (on-chip variation, propagated
# clocks), with the SPEF read for the SS corner alone.
read_db $::env(FINAL_DB)
source [file join [file dirname [info script]] setup.tcl]
read_spef -corner ss $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} { error "slacks are read in ps, but the timer's unit is [sta::unit_scale time] s" }
puts [format "worst setup slack at ss: %.1f ps" [worst_slack -max -corner ss]]

# masters of the synthesized netlist; the one submodule's cells take its instance name
set synth {}
set module_prefix {}
set top ""
set channel [open $::env(SYNTH_NETLIST)]
set lines 0
while {[gets $channel line] >= 0} {
  if {[regexp {^module\s+(\w+)} $line -> module]} {
    set current $module
    continue
  }
  if {[regexp {^\s*(\w+_ASAP7_75t_\w+|fakeregfile_\w+)\s+(\S+)\s*\($} $line -> master name]} {
    set name [string trimleft $name \\]
    dict set synth $current $name $master
    incr lines
    continue
  }
  if {[regexp {^\s*(\w+)\s+(\S+)\s*\($} $line -> master name] && ![string match *_ASAP7_* $master]
      && $master ni {module input output wire}} {
    dict set module_prefix $master [string trimleft $name \\]
  }
}
close $channel
set synth_master {}
dict for {module cells} $synth {
  set prefix [expr {[dict exists $module_prefix $module] ? "[dict get $module_prefix $module]/" : ""}]
  dict for {name master} $cells { dict set synth_master "$prefix$name" $master }
}
puts "synthesized netlist: [dict size $synth_master] cells"

# function, drive and flavour of an ASAP7 master
proc split_master {master} {
  if {![regexp {^(.+?)x(p\d+|\d+p\d+|\d+f?)_ASAP7_75t_(L|SL|R)$} $master -> function size flavour]} {
    return [list $master 0 ""]
  }
  set drive [string map {p . f ""} $size]
  if {[string index $drive 0] eq "."} { set drive "0$drive" }
  list $function $drive $flavour
}
set twin_function {}
foreach {flop twin} $scan_twin {
  dict set twin_function [lindex [split_master $flop] 0] [lindex [split_master $twin] 0]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  set m [[ord::get_db] findMaster $master]
  if {$m eq "NULL"} { error "no master $master" }
  expr {[$m getWidth] * [$m getHeight] / double($::dbu * $::dbu)}
}

# worst setup slack at the output pins of each cell
set slack {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
  set full [string map {\\ ""} [get_full_name $pin]]
  set inst [string range $full 0 [expr {[string last / $full] - 1}]]
  set s [get_property $pin slack_max]
  if {$s eq "" || $s eq "INF" || abs($s) > 1e20} continue
  if {![dict exists $slack $inst] || $s < [dict get $slack $inst]} { dict set slack $inst $s }
}

proc bucket {s} {
  if {$s eq ""} { return "unconstrained" }
  if {$s > 100} { return ">100" }
  if {$s > 60} { return "60-100" }
  if {$s > 30} { return "30-60" }
  if {$s > 10} { return "10-30" }
  return "<=10"
}

set out [open $::env(UPSIZED_LIST) w]
puts $out "instance\tkind\tsynth_master\tfinal_master\tarea_delta_um2\tslack_ss_ps"
set final_names {}
set listed {}
set flavour_only 0
set unchanged 0
set twin_only 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  dict set final_names $name 1
  set s [expr {[dict exists $slack $name] ? [dict get $slack $name] : ""}]
  if {[dict exists $synth_master $name]} {
    set old [dict get $synth_master $name]
    if {$old eq $master} { incr unchanged; continue }
    lassign [split_master $old] f0 d0 v0
    lassign [split_master $master] f1 d1 v1
    if {[dict exists $twin_function $f0]} { set f0 [dict get $twin_function $f0] }
    if {$f0 ne $f1} {
      set kind "function changed"
    } elseif {$d0 == $d1} {
      if {$v0 ne $v1} { incr flavour_only } else { incr twin_only }
      continue
    } elseif {$d1 > $d0} {
      set kind "upsized"
    } else {
      set kind "downsized"
    }
    set delta [expr {[master_area $master] - [master_area $old]}]
    lappend listed [list $name $kind $old $master $delta $s]
    continue
  }
  set m [$inst getMaster]
  if {[$m isBlock]} { error "register file $name is not in the synthesized netlist" }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  set leaf [lindex [split $name /] end]
  if {[regexp {^(clkbuf|clkload)} $leaf] || [string match *u_macro_clock_buffer $leaf]} continue
  if {![regexp {^([a-z_]+?)_?\d+$} $leaf -> prefix] && ![regexp {^([a-z_]+?)_[a-z_]*\d+$} $leaf -> prefix]} {
    set prefix other
  }
  if {[string match input* $prefix] || [string match output* $prefix]} { set prefix "port buffer" }
  lappend listed [list $name "added: $prefix" - $master [master_area $master] $s]
}
foreach {name old} $synth_master {
  if {![dict exists $final_names $name]} {
    lappend listed [list $name "removed" $old - [expr {-[master_area $old]}] ""]
  }
}
foreach row $listed {
  lassign $row name kind old new delta s
  puts $out [format "%s\t%s\t%s\t%s\t%.4f\t%s" $name $kind $old $new $delta [expr {$s eq "" ? "-" : [format %.1f $s]}]]
}
close $out
puts "unchanged $unchanged, threshold flavour only $flavour_only, scan twin only $twin_only"

# summary by kind, and the area by slack
set buckets {<=10 10-30 30-60 60-100 >100 unconstrained n/a}
set kinds {}
set count {}
set area {}
foreach row $listed {
  lassign $row name kind old new delta s
  set b [expr {$kind eq "removed" ? "n/a" : [bucket $s]}]
  dict incr count $kind
  foreach key [list "$kind|all" "$kind|$b"] {
    if {![dict exists $area $key]} { dict set area $key 0.0 }
    dict set area $key [expr {[dict get $area $key] + $delta}]
  }
  if {$kind ni $kinds} { lappend kinds $kind }
}
puts [format "%-24s %7s %10s %s" kind count "area_um2" [join [lmap b $buckets {format %9s $b}] ""]]
set total 0.0
set total_count 0
foreach b [concat all $buckets] { set col($b) 0.0 }
foreach kind [lsort $kinds] {
  set row [format "%-24s %7d %10.2f" $kind [dict get $count $kind] [dict get $area "$kind|all"]]
  foreach b $buckets {
    set v [expr {[dict exists $area "$kind|$b"] ? [dict get $area "$kind|$b"] : 0.0}]
    set col($b) [expr {$col($b) + $v}]
    append row [format %9.2f $v]
  }
  puts $row
  set total [expr {$total + [dict get $area "$kind|all"]}]
  incr total_count [dict get $count $kind]
}
set row [format "%-24s %7d %10.2f" "all" $total_count $total]
foreach b $buckets { append row [format %9.2f $col($b)] }
puts $row
puts [format "area of listed cells (resized: the change) with slack above +30 ps %.2f, +60 ps %.2f, +100 ps %.2f um2" \
  [expr {$col(30-60) + $col(60-100) + $col(>100)}] [expr {$col(60-100) + $col(>100)}] $col(>100)]

# downsizing headroom of every cell with slack, resized or not
# For each signal cell outside the clock tree, the area above the smallest master of the same
# function and flavour that repair may use (setup.tcl bars the sub-unit sizes xp* and x1p*, so
# a cell already below x1 has none). An upper bound: downsizing a cell slows its neighbours too.
set smallest {}
foreach lib [[ord::get_db] getLibs] {
  foreach m [$lib getMasters] {
    set mn [$m getName]
    if {[regexp {x(p\d+|1p\d+)_ASAP7} $mn]} continue
    lassign [split_master $mn] f d v
    if {$v eq ""} continue
    set a [expr {[$m getWidth] * [$m getHeight] / double($dbu * $dbu)}]
    set key "$f $v"
    if {![dict exists $smallest $key] || $a < [dict get $smallest $key]} { dict set smallest $key $a }
  }
}
set head {}
set head_n {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL|TIE)} $master] || [[$inst getMaster] isBlock]} continue
  set leaf [lindex [split $name /] end]
  if {[regexp {^(clkbuf|clkload)} $leaf] || [string match *u_macro_clock_buffer $leaf]} continue
  if {![dict exists $slack $name]} continue
  lassign [split_master $master] f d v
  if {![dict exists $smallest "$f $v"]} continue
  set extra [expr {[master_area $master] - [dict get $smallest "$f $v"]}]
  if {$extra <= 1e-9} continue
  set s [dict get $slack $name]
  set group [expr {[regexp {^(DFF|SDF)} $master] ? "registers" : [regexp {^hold} $leaf] ? "hold buffers" : "logic and buffers"}]
  foreach limit {10 30 60 100} {
    if {$s > $limit} {
      dict incr head_n "$group $limit"
      if {![dict exists $head "$group $limit"]} { dict set head "$group $limit" 0.0 }
      dict set head "$group $limit" [expr {[dict get $head "$group $limit"] + $extra}]
    }
  }
}
puts "downsizing headroom: area above the smallest usable size of the same function, cells with slack above"
puts [format "%-20s %16s %16s %16s %16s" group ">10 ps" ">30 ps" ">60 ps" ">100 ps"]
foreach group {registers "logic and buffers" "hold buffers"} {
  set row [format "%-20s" $group]
  foreach limit {10 30 60 100} {
    set k "$group $limit"
    append row [format " %6d %6.2f um2" [expr {[dict exists $head_n $k] ? [dict get $head_n $k] : 0}] [expr {[dict exists $head $k] ? [dict get $head $k] : 0.0}]]
  }
  puts $row
}
