# scan chains in clock-tree order
# The chains were stitched by location before the tree existed, so neighbours in a chain often
# hang on different leaf nets, and each such shift path needs hold delay cells at FF. Each
# chain keeps its flops and its last flop, and the others are regrouped by the clock net at
# their clock pins, groups in the order of their mean place in the chain and flops in their
# old order within a group. A shift path then crosses from one leaf net to another only
# where one group ends.

proc scan_source {net} {
  set inverted 0
  for {set level 0} {$level < 16} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list $bterm $inverted] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL"} { return [list $inst $inverted] }
    if {![regexp {^(BUF|HB|INV)} $master]} { return {} }
    if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# A buffer or inverter left without loads goes, and so on up its input, up to the flop or port.
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} { odb::dbNet_destroy $net; return }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} return
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} { drop_unloaded $input }
}

# chains from their scan inputs
set order_block [ord::get_db_block]
set next_flop {}
foreach inst [$order_block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} continue
  set source [scan_source [$si getNet]]
  if {$source eq ""} { error "scan input of [$inst getName] comes from no flop or port" }
  lassign $source from inverted
  if {$inverted} { error "scan input of [$inst getName] is inverted on its way from its source" }
  set key [$from getName]
  if {[dict exists $next_flop $key]} { error "$key drives two scan inputs" }
  dict set next_flop $key $inst
}

set crossings_before 0
set crossings_after 0
for {set index 0} {[$order_block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set port "scan_in\[$index\]"
  set flops {}
  set key $port
  while {[dict exists $next_flop $key]} {
    set flop [dict get $next_flop $key]
    lappend flops $flop
    set key [$flop getName]
  }
  if {[llength $flops] < 3} { error "chain $index holds [llength $flops] flops" }
  set head_net [[lindex $flops 0] findITerm SI]
  set head_net [$head_net getNet]
  set tail [lindex $flops end]

  # groups by clock net, with the mean place of their members
  set groups {}
  set position 0
  foreach flop [lrange $flops 0 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
    incr position
  }
  set keyed {}
  dict for {clock members} $groups {
    set sum 0
    foreach member $members { incr sum [lindex $member 0] }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set ordered {}
  foreach group [lsort -real -index 0 $keyed] {
    foreach member [lindex $group 1] { lappend ordered [lindex $member 1] }
  }
  lappend ordered $tail

  # counts of shift paths between clock nets
  foreach list [list $flops $ordered] counter {crossings_before crossings_after} {
    set previous ""
    foreach flop $list {
      set clock [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $clock ne $previous} { incr $counter }
      set previous $clock
    }
  }

  # restitching: each scan input straight onto the previous flop's output net
  set net $head_net
  foreach flop $ordered {
    set si [$flop findITerm SI]
    set old [$si getNet]
    if {$old ne $net} {
      $si disconnect
      $si connect $net
      drop_unloaded $old
    }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $order_block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  puts "scan order: chain $index, [llength $ordered] flops in [dict size $groups] clock-net groups"
}
puts "scan order: shift paths between clock nets $crossings_before before, $crossings_after after"
