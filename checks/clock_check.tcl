proc fail {text} {
  puts "FAIL clock: $text"
  exit 1
}

# design, constraints and parasitics
if {![file isfile $::env(CHECK_DESIGN)]} { fail "$::env(CHECK_DESIGN) is missing" }
if {![file isfile $::env(CHECK_SDC)]} { fail "$::env(CHECK_SDC) is missing" }
source checks/read_design.tcl
read_sdc $::env(CHECK_SDC)
if {[sta::unit_scale time] != 1e-12} { fail "the limits are in ps, but the timer's unit is [sta::unit_scale time] s" }
set_propagated_clock [all_clocks]

# Insertion delay and skew are figures of the tree itself, so the constraints' on-chip
# variation derates are taken off before the arrivals are read.
unset_timing_derate

set block [ord::get_db_block]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$spef ne ""} {
  if {![file isfile $spef]} { fail "$spef is missing" }
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "clock check on $design, parasitics $parasitics"

# inputs by content
# The hand-off takes this log only for a database whose files have these checksums. The DEF and
# netlist are those that the stage wrote beside the database.
foreach {role path} [list design $design parasitics $spef def $::env(CHECK_DEF) netlist $::env(CHECK_VERILOG)] {
  if {$path eq ""} continue
  if {![file isfile $path]} { fail "$path is missing" }
  puts "input $role $path sha256 [lindex [exec sha256sum $path] 0]"
}

# clock network from the port
# The walk passes buffers, inverters and clock gates, and stops at every other cell. Its
# input pins carry the slew, and the pins where it stops are the sinks.
proc clock_network {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port" }
  set inputs {}
  set sinks {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend inputs $name
      set output NULL
      if {[$master findMTerm GCLK] ne "NULL"} {
        set output [$inst findITerm GCLK]
      } elseif {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} [$master getName]]} {
        set output [$inst findITerm Y]
      }
      if {$output eq "NULL"} {
        lappend sinks $name [$master isBlock]
      } elseif {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  list $inputs $sinks
}

proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
    fail "no rising arrival of $clock at $pin in $corner: [string trim $text]"
  }
  return $late
}

proc worst_slew {pin corner} {
  with_output_to_variable text [list report_slews -corner $corner [get_pins $pin]]
  if {![regexp {\^ [-0-9.e]+:([-0-9.e]+) v [-0-9.e]+:([-0-9.e]+)} $text -> rise fall]} {
    fail "no slew at $pin in $corner: [string trim $text]"
  }
  expr {max($rise, $fall)}
}

set insertion_limit $::env(CHECK_INSERTION)
set skew_limit $::env(CHECK_SKEW)
set slew_limit $::env(CHECK_SLEW)
set corners $::env(CHECK_CORNERS)
set failed 0

# insertion delay and skew of the core clock
lassign [clock_network clk] inputs sinks
set registers {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  dict set registers [get_full_name $pin] 1
}
foreach pin [dict keys $registers] {
  if {![dict exists $sinks $pin]} { fail "register clock pin $pin lies off the clock network of clk" }
}
set macro_pins 0
set others {}
dict for {pin macro} $sinks {
  if {$macro} {
    incr macro_pins
  } elseif {![dict exists $registers $pin]} {
    lappend others $pin
  }
}
if {[llength $others]} { fail "clk reaches [llength $others] pins that are no register or macro clock pin, such as [lindex $others 0]" }
puts "clk: [dict size $sinks] sinks ([expr {[dict size $sinks] - $macro_pins}] register and $macro_pins macro clock pins), [llength $inputs] network input pins"

foreach corner $corners {
  set low 1e30
  set high -1e30
  foreach pin [dict keys $sinks] {
    set late [arrival $pin clk $corner]
    lappend times(clk,$corner) $late
    if {$late < $low} { set low $late; set earliest $pin }
    if {$late > $high} { set high $late; set latest $pin }
  }
  set skew [expr {$high - $low}]
  set verdict [expr {$high <= $insertion_limit && $skew <= $skew_limit ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} { incr failed }
  puts [format "clk at %s: insertion %.1f ps (limit %g) at %s, skew %.1f ps (limit %g) from %s, %s" \
    $corner $high $insertion_limit $latest $skew $skew_limit $earliest $verdict]
}

# insertion spread of both clocks
lassign [clock_network hclk] inputs sinks
if {![dict size $sinks]} { fail "hclk reaches no sink" }
foreach corner $corners {
  foreach pin [dict keys $sinks] {
    lappend times(hclk,$corner) [arrival $pin hclk $corner]
  }
}
foreach clock {clk hclk} {
  foreach corner $corners {
    set values $times($clock,$corner)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s insertion at %s: min %.1f mean %.1f max %.1f ps over %d sinks" $clock $corner \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}

# clock slew at the typical corner
foreach clock {clk hclk} {
  lassign [clock_network $clock] inputs sinks
  set worst 0
  set where ""
  foreach pin $inputs {
    set slew [worst_slew $pin tt]
    if {$slew > $worst} { set worst $slew; set where $pin }
  }
  set verdict [expr {$worst <= $slew_limit ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} { incr failed }
  puts [format "%s slew at tt: %.1f ps (limit %g) at %s over %d pins, %s" $clock $worst $slew_limit $where [llength $inputs] $verdict]
}

if {$failed} {
  puts "FAIL clock: $failed figures over their limits"
  exit 1
}
puts "PASS clock: insertion, skew and slew within their limits"
