read_db $::env(RELEASE_DB)
source flow/setup.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set prefix u_regs.
set gate_prefix u_regs.eco1_

# release timing
read_spef $::env(RELEASE_SPEF)
proc timing_summary {when} {
  foreach corner {ss ff} {
    puts [format "eco %s at %s: setup %.1f total %.1f, hold %.1f total %.1f" $when $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts "eco $when: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"
}
timing_summary before

# queries
# Cell and net names keep the escapes of the netlist (u_regs.rdata\[0\]), which queries drop.
proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set cell_names [lsort -index 0 [lmap inst [$block getInsts] { list [plain $inst] $inst }]]
proc inst_of {pattern} {
  set matches [lsearch -all -inline -glob -index 0 $::cell_names $pattern]
  if {[llength $matches] != 1} { error "[llength $matches] cells match $pattern" }
  return [lindex $matches 0 1]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is on no net" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# scan chains, traced from each scan input to the next SI pin through buffers and delay cells
proc next_flop {net} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(HB|BUF|INV)} [[$inst getMaster] getName]]} { lappend next [pin_net $inst Y] }
      }
    }
    set front $next
  }
  return NULL
}

proc chain_flops {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[set flop [next_flop $net]] ne "NULL"} {
    lappend flops $flop
    set net [pin_net $flop QN]
  }
  return $flops
}

proc chain_lengths {} {
  set lengths {}
  for {set index 0} {$index < 16} {incr index} {
    lappend lengths [llength [chain_flops $index]]
  }
  return $lengths
}

set lengths_before [chain_lengths]
puts "scan chains before: $lengths_before"

# urgency term of the intake rule
# The release netlist has no net named for it. It is the net in the fan-in of the intake's
# ready flop whose register fan-in is exactly the live and urgent flops of the pool array, in
# the polarity that reads 0 with no pool live and 1 with one live urgent pool.
proc support {net} {
  if {[dict exists $::support $net]} { return [dict get $::support $net] }
  dict set ::support $net other
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return other }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    set result other
  } elseif {[is_register $inst]} {
    set name [plain $inst]
    set result [expr {[regexp {^u_pool_array\.(live|urgent)\[\d+\]} $name] ? [list $name] : "other"}]
  } else {
    set names {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set input [support [$iterm getNet]]
      if {$input eq "other"} {
        set names other
        break
      }
      lappend names {*}$input
    }
    set result [expr {$names eq "other" ? "other" : [lsort -unique $names]}]
  }
  dict set ::support $net $result
  return $result
}

proc evaluate {net values} {
  if {[dict exists $values $net]} { return [dict get $values $net] }
  set driver [driver_of $net]
  set inst [$driver getInst]
  set function [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$driver getMTerm] getName]] 0] function]
  set expression [string map {* " && " + " || " ^ " ^ "} $function]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set value [evaluate [$iterm getNet] $values]
    regsub -all "\\m[[$iterm getMTerm] getName]\\M" $expression $value expression
  }
  return [expr $expression]
}

set ready [inst_of {u_intake.ready_q$*}]
set support {}
set pool_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_pool_array\.(live|urgent)\[\d+\]} [plain $inst]] && [is_register $inst]} { lappend pool_flops $inst }
}
set pool_names [lsort [lmap inst $pool_flops { plain $inst }]]
support [pin_net $ready D]
set urgent_waiting NULL
foreach {net names} $support {
  if {$names ne $pool_names} continue
  set idle {}
  set one {}
  foreach inst $pool_flops {
    set qn [pin_net $inst QN]
    dict set idle $qn 1
    dict set one $qn [expr {[regexp {\[0\]} [plain $inst]] ? 0 : 1}]
  }
  if {[evaluate $net $idle] == 0 && [evaluate $net $one] == 1} {
    set urgent_waiting $net
    break
  }
}
if {$urgent_waiting eq "NULL"} { error "no net carries the urgency term of the intake rule" }
puts "urgency term: [$urgent_waiting getName], driven by [[[driver_of $urgent_waiting] getInst] getName]"

# connections of the added logic
set counter_gate [inst_of {u_regs.g_counter\[9\].u_clock_gate.u_icg}]

# core reset
# The reset leaves the synchronizer's bypass gate through a tree of buffers and inverters. The
# added logic takes the net of that tree, in true polarity, whose driver is nearest counter 9's
# clock gate.
proc nearest_reset {root target} {
  lassign [$target getLocation] tx ty
  set best $root
  set best_distance inf
  set front [list $root 0]
  while {[llength $front]} {
    set next {}
    foreach {net inverted} $front {
      lassign [[[driver_of $net] getInst] getLocation] x y
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {!$inverted && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        switch -regexp -- [[$inst getMaster] getName] {
          ^BUF { lappend next [pin_net $inst Y] $inverted }
          ^INV { lappend next [pin_net $inst Y] [expr {!$inverted}] }
        }
      }
    }
    set front $next
  }
  return $best
}

# ports
# The port nets keep their one buffer, so the added logic reads the core side of it.
proc port_buffer_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set buffers [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm getInst }] NULL]
  if {[llength $buffers] != 1 || ![regexp {^BUF} [[[lindex $buffers 0] getMaster] getName]]} {
    error "port $port has no single buffer"
  }
  set buffer [lindex $buffers 0]
  return [pin_net $buffer [expr {[[$buffer findITerm A] getNet] eq $net ? "Y" : "A"}]]
}

set reset_net [nearest_reset [pin_net [inst_of u_reset_sync/u_bypass] Y] $counter_gate]
set chain_flop [inst_of {u_regs.g_counter\[9\].value\[0\]$*}]
set taps [dict create \
  cg_test [pin_net $counter_gate SE] \
  rst $reset_net \
  urgent_waiting $urgent_waiting \
  br_valid [port_buffer_net br_valid] \
  br_ready [port_buffer_net br_ready] \
  count_bit_n [pin_net [inst_of {u_regs.count_bit$*}] QN] \
  req_sync_n [pin_net [inst_of {u_regs.u_req_sync.q$*}] QN] \
  armed_n [pin_net [inst_of {u_regs.armed$*}] QN] \
  write_n [pin_net [inst_of {u_ahb_bridge.write$*}] QN] \
  wdata_n [pin_net [inst_of {u_ahb_bridge.wdata\[0\]$*}] QN]]
for {set bit 2} {$bit < 12} {incr bit} {
  dict set taps addr_n\[$bit\] [pin_net [inst_of "u_ahb_bridge.addr\\\[$bit\\\]\$*"] QN]
}

# next-state nets of the read data and error, whose D pins move to the added logic
set moved {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [inst_of "u_regs.rdata\\\[$bit\\\]\$*"]
  dict set taps rdata_base\[$bit\] [pin_net $flop D]
  dict set moved rdata_next\[$bit\] [$flop findITerm D]
}
set flop [inst_of {u_regs.err$*}]
dict set taps err_base [pin_net $flop D]
dict set moved err_next [$flop findITerm D]

# added logic
# The netlist of the added logic is read as text, one cell an entry, and its flops become
# scan flops at once. The flops keep the register block's names, and event_q takes its bit.
set channel [open $::env(DELTA_NETLIST)]
set text [read $channel]
close $channel
set cells [regexp -all -inline {\n\s+(\w+)\s+(\\\S+|\S+)\s+\(([^;]*)\);} $text]
if {[llength $cells] == 0} { error "no cells in $::env(DELTA_NETLIST)" }
set added {}
set nets {}
set clock_pins {}
proc net_for {name inst pin} {
  if {[dict exists $::taps $name]} { return [dict get $::taps $name] }
  if {[dict exists $::nets $name]} { return [dict get $::nets $name] }
  set net_name [expr {[dict exists $::moved $name] ? "${::prefix}$name" : "${::gate_prefix}n[string trim $name _]"}]
  set net [odb::dbNet_create $::block [escaped $net_name]]
  dict set ::nets $name $net
  return $net
}
foreach {match master name body} $cells {
  set name [string trimleft $name \\]
  if {[dict exists $scan_twin $master]} { set master [dict get $scan_twin $master] }
  if {[regexp {^_\d+_$} $name]} {
    set name "${gate_prefix}[string trim $name _]"
  } else {
    regsub {^event_q\$} $name {event_q[10]$} name
    set name "${prefix}$name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} { error "cell $name of $master could not be created" }
  foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
    set net_name [string trim $net_name]
    if {$net_name eq "clk"} {
      lappend clock_pins [$inst findITerm $pin]
    } else {
      [$inst findITerm $pin] connect [net_for $net_name $inst $pin]
    }
  }
  lappend added $inst
}
foreach {name iterm} $moved {
  $iterm disconnect
  $iterm connect [dict get $nets $name]
}
set scan_enable [pin_net $chain_flop SE]
set new_flops {}
foreach inst $added {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  [$inst findITerm SE] connect $scan_enable
  lappend new_flops $inst
}
global_connect
puts "added logic: [llength $added] cells, [llength $new_flops] flops, [dict size $nets] new nets"

# placement
# Fill is taken out, every release cell is locked, and each new cell starts at the mean place of
# the cells it shares signal nets with, so that the placer moves only new cells into free sites.
remove_fillers
set release_cells {}
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend release_cells $inst
  }
}
set skipped [list [dict get $taps rst] [dict get $taps cg_test] $scan_enable]
set places {}
foreach inst $added {
  dict set places $inst [list [[$counter_gate getBBox] xMin] [[$counter_gate getBBox] yMin]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $skipped} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $places $cell]} {
          lassign [dict get $places $cell] cx cy
        } else {
          set cx [[$cell getBBox] xMin]
          set cy [[$cell getBBox] yMin]
        }
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
        incr count
      }
    }
    if {$count} { dict set places $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]] }
  }
}
foreach inst $added {
  $inst setLocation {*}[dict get $places $inst]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $release_cells {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $places $inst] wx wy
  puts [format "placed %s (%s) at %.2f %.2f um, %.2f um from its start" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {hypot($x - $wx, $y - $wy) / 1000.0}]]
}

# leaf buffers of the counter's clock gate
# The new gate drives its flops through as many leaf buffers, of the same cell, as counter 9's
# gate does, each buffer placed amid a group of flops taken in order of height.
set new_gate [lsearch -inline -glob [lmap inst $added { list [[$inst getMaster] getName] $inst }] ICG*]
set gated_net [pin_net [lindex $new_gate 1] GCLK]
set leaf_masters {}
foreach iterm [[pin_net $counter_gate GCLK] getITerms] {
  if {[$iterm isInputSignal]} { lappend leaf_masters [[[$iterm getInst] getMaster] getName] }
}
set leaf_masters [lsort -unique $leaf_masters]
if {[llength $leaf_masters] != 1 || ![regexp {^BUF} [lindex $leaf_masters 0]]} {
  error "counter 9's clock gate drives [join $leaf_masters {, }], not one kind of leaf buffer"
}
set leaf_count 0
foreach iterm [[pin_net $counter_gate GCLK] getITerms] {
  if {[$iterm isInputSignal]} { incr leaf_count }
}
set gated_flops [lsort -integer -index 1 [lmap iterm [$gated_net getITerms] {
  if {![$iterm isInputSignal]} continue
  list [$iterm getInst] [lindex [[$iterm getInst] getLocation] 1]
}]]
set leaf_buffers {}
for {set group 0} {$group < $leaf_count} {incr group} {
  set first [expr {$group * [llength $gated_flops] / $leaf_count}]
  set last [expr {($group + 1) * [llength $gated_flops] / $leaf_count - 1}]
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $leaf_masters 0]] \
    [escaped "u_regs.g_counter\[10\].u_clock_gate.leaf_buffer_$group"]]
  set net [odb::dbNet_create $block [escaped "u_regs.g_counter\[10\].counter_clk_$group"]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach item [lrange $gated_flops $first $last] {
    set flop [lindex $item 0]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $net
    lassign [$flop getLocation] fx fy
    incr x $fx
    incr y $fy
  }
  set size [expr {$last - $first + 1}]
  $buffer setLocation [expr {$x / $size}] [expr {$y / $size}]
  $buffer setPlacementStatus PLACED
  lappend leaf_buffers $buffer
  lappend added $buffer
}
$gated_net setSigType CLOCK
global_connect
set placed {}
foreach inst [$block getInsts] {
  if {$inst in $leaf_buffers || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend placed $inst
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement
puts "clock: [llength $leaf_buffers] leaf buffers of [lindex $leaf_masters 0] under the new clock gate, [llength $gated_flops] flops"

# clock
# The clock gate joins the nearest net of the clk tree that clocks other clock gates, and each
# of the two ungated flops the nearest that clocks flops, so that each new sink sits at the
# level of the tree where its kind sits in the release. The tree's nets are those from the clk
# port through its buffers.
set leaves [dict create gate {} flop {}]
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set kinds {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
        lappend next [pin_net $inst Y]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend kinds [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "gate" : "flop"}]
      }
    }
    foreach kind [lsort -unique $kinds] {
      dict lappend leaves $kind $net
    }
  }
  set front $next
}
foreach iterm $clock_pins {
  lassign [[$iterm getInst] getLocation] x y
  set kind [expr {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]] ? "gate" : "flop"}]
  set best ""
  set best_distance inf
  foreach net [dict get $leaves $kind] {
    lassign [[[driver_of $net] getInst] getLocation] lx ly
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "clock: %s/%s joins %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]
}

# scan
# The new flops run as one stretch ahead of counter 9's first flop, nearest neighbour first from
# the cell that drove its scan input, so that only that one link of the release chain moves.
set chain_net [pin_net $chain_flop SI]
set from [[driver_of $chain_net] getInst]
lassign [$from getLocation] px py
set left $new_flops
set order {}
while {[llength $left]} {
  set best ""
  set best_distance inf
  foreach inst $left {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  lassign [$best getLocation] px py
}
set net $chain_net
foreach inst $order {
  [$inst findITerm SI] connect $net
  set net [pin_net $inst QN]
}
[$chain_flop findITerm SI] disconnect
[$chain_flop findITerm SI] connect $net
set lengths_after [chain_lengths]
puts "scan chains after: $lengths_after"
for {set index 0} {$index < 16} {incr index} {
  set change [expr {[lindex $lengths_after $index] - [lindex $lengths_before $index]}]
  if {$change} { puts "scan chain $index: [lindex $lengths_before $index] to [lindex $lengths_after $index] flops, the new flops after [$from getName]" }
}
set total [expr [join $lengths_after +]]
set expected [expr [join $lengths_before +] + [llength $new_flops]]
if {$total != $expected} { error "the chains hold $total flops, expected $expected" }

# nets to reroute
# Every net on a new cell is routed again, with the read-data and error nets whose D pins moved
# and the scan link that now ends at a new flop.
proc reroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental
reroute [dict values $touched]
global_route -end_incremental
puts "eco: [dict size $touched] nets to reroute"

# routing, extraction and hold repair of the new paths
# The release met hold everywhere, so any endpoint that misses after the change lies on a new
# path. Each round buffers those endpoints alone and routes the nets it touched.
define_process_corner -ext_model_index 0 X
proc route_and_extract {round} {
  fill_rows
  route_detail $::reports/eco1_drc_$round.rpt
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::reports/eco1_$round.spef
  read_spef $::reports/eco1_$round.spef
}
route_and_extract 0
timing_summary "after round 0"
set hold_margin $::env(ECO_HOLD_MARGIN)
for {set round 1} {$round <= 2 && [worst_slack -min -corner ff] < $hold_margin} {incr round} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  remove_fillers
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  reroute [dict values $touched]
  global_route -end_incremental
  puts "eco hold round $round: [dict size $touched] nets to reroute"
  route_and_extract $round
  timing_summary "after round $round"
}

# reports
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco1_setup.txt
report_checks -corner ff -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco1_hold.txt
report_checks -corner ss -path_delay max -to [get_pins ${prefix}rdata*/D] -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/eco1_read_setup.txt
report_clock_sinks clk {ss tt ff}
report_design_area
puts "eco: [llength $added] cells added"

# setup at ss
# The release met setup and the rounds above repair hold alone, so a setup miss on the
# stage's own extraction stops it before any database is written, as a router marker does.
set setup_slack [worst_slack -max -corner ss]
puts [format "eco setup at ss: worst slack %.1f ps" $setup_slack]
if {$setup_slack < 0} {
  set new_cells {}
  foreach inst $added {
    dict set new_cells [plain $inst] 1
  }
  foreach iterm [dict values $moved] {
    dict set new_cells [plain [$iterm getInst]] 1
  }
  set misses [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set new_misses {}
  foreach path $misses {
    set end [get_property $path endpoint]
    if {[dict exists $new_cells [get_full_name [$end instance]]]} {
      lappend new_misses [list [get_property $path slack] [get_full_name $end]]
    }
  }
  set new_misses [lsort -real -index 0 $new_misses]
  puts [format "FAIL eco setup: %d endpoints miss at ss, worst %.1f ps; %d of them end at the added logic or its moved inputs%s" \
    [llength $misses] $setup_slack [llength $new_misses] \
    [expr {[llength $new_misses] ? [format ", worst %.1f ps at %s" {*}[lindex $new_misses 0]] : ""}]]
  exit 1
}

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)
file copy -force $reports/eco1_[expr {$round - 1}].spef $::env(STAGE_SPEF)
