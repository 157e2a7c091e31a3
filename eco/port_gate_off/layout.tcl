read_db $::env(START_DB)
source flow/setup.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
read_spef $::env(START_SPEF)

proc timing_summary {when} {
  foreach corner {ss ff} {
    puts [format "fix %s at %s: setup %.1f total %.1f, hold %.1f total %.1f" $when $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts "fix $when: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"
}
timing_summary before

# queries
# Cell and net names keep the escapes of the netlist (u_regs.rdata\[0\]), which queries drop.
proc plain {object} {
  return [string map {\\ {}} [$object getName]]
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

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# spare groups
# The bit's flop and its logic take the group nearest the CTRL flops, and the enable gate the
# group nearest the issue port's clock gate.
set port_gate [inst_of u_issue.u_port_clock_gate.u_icg]
proc nearest_group {targets} {
  set best ""
  set best_distance inf
  foreach inst [$::block getInsts] {
    if {![regexp {^(spare_g\d+)_flop$} [$inst getName] -> group]} continue
    set total 0
    foreach target $targets {
      incr total [distance $inst $target]
    }
    if {$total < $best_distance} {
      set best $group
      set best_distance $total
    }
  }
  puts [format "spare group %s serves %s, %.1f um on average" $best [join [lmap target $targets { plain $target }] ", "] \
    [expr {$best_distance / 1000.0 / [llength $targets]}]]
  return $best
}
set ctrl_flops [list [inst_of {u_regs.intake_bit$*}] [inst_of {u_regs.issue_bit$*}] [inst_of {u_regs.count_bit$*}]]
set bit_group [nearest_group $ctrl_flops]
set gate_group [nearest_group [list $port_gate]]
proc spare {group role} {
  set inst [$::block findInst ${group}_$role]
  if {$inst eq "NULL"} { error "no spare ${group}_$role" }
  return $inst
}
set flop [spare $bit_group flop]

# decode terms of the register block
# The netlist names none of them. Each is the net in the fan-in of a register block flop whose
# register support is exactly the listed flops, and whose value matches the reference function
# on every vector of that support. Flops are read through their QN pins.
proc support {net} {
  if {[dict exists $::support $net]} { return [dict get $::support $net] }
  dict set ::support $net other
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return other }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    set result other
  } elseif {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    set result [list [plain $inst]]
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
  set value [expr $expression]
  dict set values $net $value
  return $value
}

proc cone {net depth} {
  set nets [list $net]
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach item $front {
      set driver [driver_of $item]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] findMTerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[$iterm getNet] ni $nets} {
          lappend nets [$iterm getNet]
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $nets
}

# The net nearest the spare flop is taken where several match. Reference functions take a dict
# of flop name to value.
proc decode_net {what pin flops reference} {
  set ::support {}
  set names [lsort [lmap flop $flops { plain $flop }]]
  set found {}
  foreach net [cone [pin_net {*}$pin] 8] {
    if {[support $net] ne $names} continue
    set match 1
    for {set vector 0} {$vector < (1 << [llength $flops])} {incr vector} {
      set values {}
      set bits {}
      set index 0
      foreach flop $flops {
        set bit [expr {($vector >> $index) & 1}]
        dict set values [pin_net $flop QN] [expr {!$bit}]
        dict set bits [plain $flop] $bit
        incr index
      }
      if {[evaluate $net $values] != [apply $reference $bits]} {
        set match 0
        break
      }
    }
    if {$match} { lappend found $net }
  }
  if {[llength $found] == 0} { error "no net carries $what" }
  set net ""
  set best inf
  foreach candidate $found {
    set gap [distance [[driver_of $candidate] getInst] $::flop]
    if {$gap < $best} {
      set net $candidate
      set best $gap
    }
  }
  puts [format "%s: %s, driven by %s %.1f um from the spare flop (%d nets match)" $what [$net getName] \
    [[[driver_of $net] getInst] getName] [expr {$best / 1000.0}] [llength $found]]
  return $net
}

set address_flops {}
for {set bit 2} {$bit < 12} {incr bit} {
  lappend address_flops [inst_of "u_ahb_bridge.addr\\\[$bit\\\]\$*"]
}
set write_flop [inst_of {u_ahb_bridge.write$*}]
set request_flop [inst_of {u_regs.u_req_sync.q$*}]
set armed_flop [inst_of {u_regs.armed$*}]
set intake_flop [inst_of {u_regs.intake_bit$*}]
set read_flop(2) [inst_of {u_regs.rdata\[2\]$*}]
set read_flop(3) [inst_of {u_regs.rdata\[3\]$*}]
set read_flop(24) [inst_of {u_regs.rdata\[24\]$*}]
set read_flop(25) [inst_of {u_regs.rdata\[25\]$*}]

proc word {bits} {
  set word 0
  for {set bit 2} {$bit < 12} {incr bit} {
    set word [expr {$word | ([flop_value $bits "u_ahb_bridge.addr\\\[$bit\\\]*"] << ($bit - 2))}]
  }
  return $word
}
proc flop_value {bits pattern} {
  return [dict get $bits [lsearch -inline -glob [dict keys $bits] $pattern]]
}

set transfer_flops [concat $address_flops [list $write_flop $request_flop $armed_flop]]
set take_flops [list $request_flop $armed_flop]
set taps [dict create]
dict set taps take [decode_net "register take" [list $read_flop(3) D] $take_flops \
  {{bits} { expr {[flop_value $bits u_regs.u_req_sync.q*] && [flop_value $bits u_regs.armed*]} }}]
dict set taps take_n [decode_net "no register take" [list $read_flop(25) D] $take_flops \
  {{bits} { expr {!([flop_value $bits u_regs.u_req_sync.q*] && [flop_value $bits u_regs.armed*])} }}]
dict set taps ctrl_select_n [decode_net "address other than CTRL" [list $read_flop(2) D] $address_flops \
  {{bits} { expr {[word $bits] != 0} }}]
dict set taps params_read_n [decode_net "no read of PARAMS" [list $read_flop(24) D] [concat $address_flops [list $write_flop]] \
  {{bits} { expr {!([word $bits] == 5 && ![flop_value $bits u_ahb_bridge.write*])} }}]
dict set taps ctrl_write [decode_net "CTRL write" [list $intake_flop D] $transfer_flops \
  {{bits} { expr {[word $bits] == 0 && [flop_value $bits u_ahb_bridge.write*] && [flop_value $bits u_regs.u_req_sync.q*] && [flop_value $bits u_regs.armed*]} }}]
dict set taps ctrl_write_n [decode_net "no CTRL write" [list $intake_flop D] $transfer_flops \
  {{bits} { expr {!([word $bits] == 0 && [flop_value $bits u_ahb_bridge.write*] && [flop_value $bits u_regs.u_req_sync.q*] && [flop_value $bits u_regs.armed*])} }}]
dict set taps write_n [pin_net $write_flop QN]
dict set taps wdata_n [pin_net [inst_of {u_ahb_bridge.wdata\[3\]$*}] QN]
dict set taps valid_n [pin_net [inst_of {u_issue.o_valid$*}] QN]
dict set taps rdata3_base [pin_net $read_flop(3) D]
dict set taps rdata25_base [pin_net $read_flop(25) D]

# core reset
# The reset leaves the synchronizer's bypass gate through a tree of buffers and inverters. The
# bit takes the net of that tree, in true polarity, whose driver is nearest the spare flop.
proc nearest_reset {root target} {
  set best $root
  set best_distance inf
  set front [list $root 0]
  while {[llength $front]} {
    set next {}
    foreach {net inverted} $front {
      set distance [distance [[driver_of $net] getInst] $target]
      if {!$inverted && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        switch -regexp -- [[$inst getMaster] getName] {
          ^(BUF|HB) { lappend next [pin_net $inst Y] $inverted }
          ^INV { lappend next [pin_net $inst Y] [expr {!$inverted}] }
        }
      }
    }
    set front $next
  }
  puts [format "core reset: %s, driven %.1f um from the spare flop" [$best getName] [expr {$best_distance / 1000.0}]]
  return $best
}
dict set taps reset [nearest_reset [pin_net [inst_of u_reset_sync/u_bypass] Y] $flop]

# clock
# The flop joins the leaf net of the clk tree whose driver is nearest, among the leaves that
# clock flops.
set leaves {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
        lappend next [pin_net $inst Y]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {^ICG} [[$inst getMaster] getName]]} {
        set clocks_flops 1
      }
    }
    if {$clocks_flops} { lappend leaves $net }
  }
  set front $next
}
set leaf ""
set leaf_distance inf
foreach net $leaves {
  set distance [distance [[driver_of $net] getInst] $flop]
  if {$distance < $leaf_distance} {
    set leaf $net
    set leaf_distance $distance
  }
}
puts [format "clock: %s, driven %.1f um from the spare flop" [$leaf getName] [expr {$leaf_distance / 1000.0}]]
dict set taps clock $leaf

# scan
# The flop goes into the chain link nearest to it whose two flops are both on its leaf, so that
# the shift path stays within one leaf.
set link ""
set link_distance inf
foreach iterm [$leaf getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
  set next_flop [$iterm getInst]
  if {[[$next_flop getMaster] findMTerm SI] eq "NULL"} continue
  set driver [driver_of [pin_net $next_flop SI]]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} continue
  set previous [$driver getInst]
  if {[[$previous findITerm CLK] getNet] ne $leaf} continue
  set total [expr {[distance $next_flop $flop] + [distance $previous $flop]}]
  if {$total < $link_distance} {
    set link $next_flop
    set link_distance $total
  }
}
if {$link eq ""} { error "no chain link on [$leaf getName]" }
dict set taps scan_in [pin_net $link SI]
dict set taps scan_enable [pin_net $link SE]
puts "scan: the spare flop goes ahead of [plain $link], after [[[driver_of [pin_net $link SI]] getInst] getName]"

# connections
# Each entry is a spare, its pins in order and the tap or new net on each. A name that is not
# a tap is a new net.
set connections [list \
  $bit_group flop {CLK clock D port_gate_off_next SI scan_in SE scan_enable QN port_gate_off_n} \
  $bit_group ao22 {A1 ctrl_write A2 wdata_n B1 ctrl_write_n B2 port_gate_off_n Y port_gate_off_hold_n} \
  $bit_group nor0 {A port_gate_off_hold_n B reset Y port_gate_off_next} \
  $bit_group nor1 {A ctrl_select_n B port_gate_off_n Y ctrl_port_gate_off} \
  $bit_group nand0 {A ctrl_port_gate_off B write_n Y ctrl_read_n} \
  $bit_group inv0 {A ctrl_read_n Y ctrl_read} \
  $bit_group ao21 {A1 take A2 ctrl_read B rdata3_base Y rdata3_next} \
  $bit_group nor2 {A params_read_n B take_n Y revision_read} \
  $bit_group nor3 {A revision_read B rdata25_base Y rdata25_next_n} \
  $bit_group inv1 {A rdata25_next_n Y rdata25_next} \
  $bit_group buf {A port_gate_off_n Y port_gate_off_far_n} \
  $gate_group nand0 {A port_gate_off_far_n B valid_n Y port_gate_enable}]

global_route -start_incremental
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}
proc net_for {name} {
  if {[dict exists $::taps $name]} { return [dict get $::taps $name] }
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}
# The spare gates are dont_touch so that repair leaves them alone, and the database refuses a
# connection change on such a cell. The mark is lifted for the change and set again after it.
set used {}
set marked {}
foreach {group role pins} $connections {
  set inst [spare $group $role]
  lappend used $inst
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend marked $inst
  }
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    set net [net_for $name]
    $iterm connect $net
    touch $net
  }
}

# moved sink pins
# The read-data flops take the new next-state terms, the clock gate the widened enable and the
# chain link the spare flop's output.
foreach {inst pin name} [list $read_flop(3) D rdata3_next $read_flop(25) D rdata25_next $port_gate ENA port_gate_enable \
    $link SI port_gate_off_n] {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_for $name]
}
foreach inst $marked {
  $inst setDoNotTouch 1
}
global_connect

# every pin of a used spare is on a net, and no new net is left without a driver or load
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net [dict values $touched] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  if {[llength [$net getBTerms]]} { incr loads }
  if {$drivers != 1 || $loads == 0} { error "net [$net getName] has $drivers drivers and $loads loads" }
}

# table of the used spares
set channel [open $reports/spares.tsv w]
puts $channel "# used spares of the gate defeature fix, written by its layout stage (eco/port_gate_off/layout.tcl)"
puts $channel "cell\tpin\tnet"
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    puts $channel "[$inst getName]\t[[$iterm getMTerm] getName]\t[plain [$iterm getNet]]"
  }
}
close $channel

# routing
# Only the touched nets lose their wires. Every cell and filler stays where it is, so the
# router works on metal alone.
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment $signal_layers 0.25
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "fix: [llength $used] spares used, [dict size $touched] nets to reroute"
route_detail $reports/fix_drc.rpt

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_SPEF)
read_spef $::env(STAGE_SPEF)
timing_summary after
report_clock_sinks clk {ss tt ff}

# new paths at SS and FF
# The scan links are timed here in the functional mode, where scan_en is free; the shift mode's
# own timing is in the path reports of the final database.
foreach {corner check} {ss max ff min} {
  set channel [open $reports/fix_paths_$corner.txt w]
  foreach {label option object} [list \
      "write data and decode to the bit" -through [get_nets port_gate_off_next] \
      "bit to the gate enable" -through [get_nets port_gate_enable] \
      "bit to the read data" -through [get_nets rdata3_next] \
      "revision to the read data" -through [get_nets rdata25_next] \
      "scan link into the bit" -to [get_pins [$flop getName]/SI] \
      "scan link out of the bit" -to [get_pins [plain $link]/SI]] {
    foreach path [find_timing_paths -path_delay $check -corner $corner $option $object -group_path_count 1] {
      set line [format "%s at %s: %s slack %.1f ps, from %s to %s" $label $corner $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      puts $line
      puts $channel $line
    }
  }
  close $channel
  report_checks -corner $corner -path_delay $check -through [get_nets {port_gate_off_next port_gate_enable rdata3_next rdata25_next}] \
    -group_path_count 8 -fields {slew cap fanout} -digits 1 > $reports/fix_report_$corner.txt
}
report_design_area

# stop on any miss
set setup [worst_slack -max -corner ss]
set hold [worst_slack -min -corner ff]
if {$setup < 0 || $hold < 0} {
  puts [format "FAIL fix: setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
  exit 1
}
