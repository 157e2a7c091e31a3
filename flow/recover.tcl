read_db $::env(ROUTE_DB)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_rvt_views

set reports $::env(STAGE_REPORTS)
set block [ord::get_db_block]
set setup_margin $::env(RECOVER_SETUP_MARGIN)
set hold_margin $::env(RECOVER_HOLD_MARGIN)
set start [clock seconds]

# extracted timing of the routed design
# The swaps keep every pin in place, so the parasitics of the routed design stay valid for
# the whole stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/recover.spef
read_spef $reports/recover.spef

proc leakage {} {
  with_output_to_variable text {report_power -corner tt}
  set cells 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> value]} {
      error "no $group leakage in the power report:\n$text"
    }
    set cells [expr {$cells + $value}]
  }
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    error "no total leakage in the power report:\n$text"
  }
  list $cells $total
}

proc limit_counts {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

proc timing_summary {when} {
  lassign [leakage] cells total
  puts [format "recover %s: setup at ss %.1f total %.1f, hold at ff %.1f total %.1f" $when \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
  puts [format "recover %s: leakage at tt %.3f uW in standard cells, %.3f uW in all" $when \
    [expr {$cells * 1e6}] [expr {$total * 1e6}]]
  lassign [limit_counts] slews caps fanouts
  puts "recover $when: $slews slew, $caps capacitance and $fanouts fanout violations"
}

timing_summary before
report_power -corner tt > $reports/recover_power_before.txt
set limits_before [limit_counts]

# A design that starts below a margin may lose 1 ps of what it has, since a swap that only
# loads a critical net a little differently would otherwise be undone, but never below +10 ps
# at SS, the part's setup target.
set routed_setup [worst_slack -max -corner ss]
set setup_margin [expr {max(min($setup_margin, $routed_setup - 1.0), min($routed_setup, 10.0))}]
set hold_margin [expr {min($hold_margin, [worst_slack -min -corner ff] - 1.0)}]
puts [format "recover: margins setup at ss %.1f, hold at ff %.1f" $setup_margin $hold_margin]

# cells of the clock networks
# Every cell whose output reaches a clock pin is kept. The walk goes back from the clock pins
# of registers, clock gates and register files through combinational cells, and through a
# clock gate only from its clock input.
set clock_cells {}
set nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {CLK rclk wclk}} { lappend nets [$iterm getNet] }
  }
}
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $clock_cells [$inst getName]]} continue
    dict set clock_cells [$inst getName] 1
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
      continue
    } else {
      set inputs [$inst getITerms]
    }
    foreach input $inputs {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
    }
  }
}
puts "recover: [dict size $clock_cells] cells drive clock pins and are kept"

# candidates
# Physical cells, tie cells, the port buffers, the clock cells and the spare cells, whose
# flavour is the one that a later fix needs, keep their masters. A cell
# is a candidate where the rvt twin has a timing view.
# The kit's rvt FF view of the XOR, XNOR and half-adder cells is of a later issue, with a
# non-unate arc beside the conditional ones that the SS and TT views lack. The timer drops that
# arc with a warning, which stops the reading of the constraints in later steps, so those cells
# keep their flavour.
proc twin {master flavour} {
  if {$flavour eq "R" && [regexp {^(HAxp5|XNOR2x1|XNOR2x2|XNOR2xp5|XOR2x1|XOR2x2|XOR2xp5)_} $master]} { return "" }
  regsub {_(L|SL)$} $master _$flavour twin
  set found [[ord::get_db] findMaster $twin]
  if {$found eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} { return "" }
  return $found
}

set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|SL)$} $master -> flavour]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL|TIE)} $master]} continue
  if {[regexp {^(input|output)[0-9]+$} $name]} continue
  if {[string match spare_* $name]} continue
  if {[dict exists $clock_cells $name] || [$inst isDoNotTouch]} continue
  if {[twin $master R] eq ""} continue
  dict set candidates $name $flavour
}
puts "recover: [dict size $candidates] candidates"

# worst setup slack through a cell
# A register is judged on its data and scan pins as well as its output, since its setup time
# changes with its flavour.
proc cell_slack {name} {
  set inst [[ord::get_db_block] findInst $name]
  set sequential [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && !($sequential && [$iterm isInputSignal])} continue
    if {[[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc timing_met {} {
  global setup_margin hold_margin limits_before
  if {[worst_slack -max -corner ss] < $setup_margin} { return 0 }
  if {[worst_slack -min -corner ff] < $hold_margin} { return 0 }
  foreach now [limit_counts] before $limits_before {
    if {$now > $before} { return 0 }
  }
  return 1
}

# swapped cells on the paths that miss a margin
# Of the swapped cells on each such path, the given share with the largest delays is
# returned, so that a path gives back only part of its swaps in a round.
proc culprits {swapped share} {
  global setup_margin hold_margin limits_before
  set found {}
  set paths {}

  # drivers in the batch of every net with a slew, capacitance or fanout violation
  set over 0
  foreach now [limit_counts] before $limits_before {
    if {$now > $before} { set over 1 }
  }
  if {$over} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
      if {![regexp {^(.*)/([^/]+)$} $pin -> name term]} continue
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [set iterm [$inst findITerm $term]] eq "NULL" || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [dict exists $swapped [[$other getInst] getName]]} {
          dict set found [[$other getInst] getName] 1
        }
      }
    }
  }
  if {[worst_slack -max -corner ss] < $setup_margin} {
    lappend paths {*}[find_timing_paths -path_delay max -corner ss -slack_max $setup_margin \
      -group_path_count 5000 -endpoint_path_count 1]
  }
  if {[worst_slack -min -corner ff] < $hold_margin} {
    lappend paths {*}[find_timing_paths -path_delay min -corner ff -slack_max $hold_margin \
      -group_path_count 5000 -endpoint_path_count 1]
  }
  foreach path $paths {
    set cells {}
    set loads {}
    set previous ""
    set inst NULL
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> name term]} {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        if {$previous ne "" && [get_property $pin direction] eq "output" && [dict exists $swapped [$inst getName]]} {
          lappend cells [list [$inst getName] [expr {$arrival - $previous}]]
        }
        lappend loads [$inst findITerm $term]
      }
      set previous $arrival
    }
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} { lappend loads [$inst findITerm CLK] }

    # Swapped cells beside the path load its nets or share the clock nets of its registers,
    # so they are given back after the cells on the path.
    foreach iterm $loads {
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $swapped $name]} { lappend cells [list $name 0.0] }
      }
    }
    set cells [lsort -unique -index 0 $cells]
    set cells [lsort -real -decreasing -index 1 $cells]
    set count [expr {int(ceil([llength $cells] * $share))}]
    foreach cell [lrange $cells 0 [expr {$count - 1}]] {
      dict set found [lindex $cell 0] 1
    }
  }
  lsort [dict keys $found]
}

proc swap {name master} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

# batches
# Cells are moved in batches of falling slack, and the timing is updated after each. On each
# path that then misses a margin, the slower half of the batch's swaps is undone, round by
# round, and all of them after 20 rounds. Misses that no path traces to the batch's cells,
# such as those through coupling, give back the half of the batch with the least slack, and a
# batch that still misses after 40 rounds is undone whole. A cell undone once is not tried
# again in the same step.
set thresholds {400 300 220 170 130 100 80 65 55 47 41 36 32 28}
set moves {}
set rejected {}
proc recover_step {step from to} {
  global candidates thresholds moves rejected
  set pool {}
  dict for {name flavour} $candidates {
    if {$flavour eq $from && ![dict exists $moves $name] && ![dict exists $rejected $step,$name]} {
      dict set pool $name [cell_slack $name]
    }
  }
  set moved 0
  foreach threshold $thresholds {
    set chosen {}
    foreach name [lsort [dict keys $pool]] {
      if {[dict get $pool $name] < $threshold} continue
      set slack [cell_slack $name]
      dict set pool $name $slack
      if {$slack >= $threshold} { lappend chosen $name }
    }

    # A batch holds at most 2,500 cells, those with the most slack first, and the slacks are
    # all read before its first swap, so that the timing is updated once a batch.
    set order {}
    foreach name $chosen { lappend order [list $name [dict get $pool $name]] }
    set order [lsort -real -decreasing -index 1 [lsort -index 0 $order]]
    for {set first 0} {$first < [llength $order]} {incr first 2500} {
      set batch {}
      set pool_slack {}
      foreach item [lrange $order $first [expr {$first + 2499}]] {
        set name [lindex $item 0]
        dict set pool_slack $name [lindex $item 1]
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        dict set batch $name $master
        swap $name [[twin $master $to] getName]
        dict unset pool $name
      }
      set undone 0
      for {set round 0} {![timing_met] && [dict size $batch]} {incr round} {
        set names [culprits $batch [expr {$round < 20 ? 0.5 : 1.0}]]
        if {$round >= 40} {
          set names [lsort [dict keys $batch]]
        } elseif {![llength $names]} {
          set least {}
          dict for {name master} $batch { lappend least [list $name [dict get $pool_slack $name]] }
          set least [lsort -real -index 1 [lsort -index 0 $least]]
          set names {}
          foreach item [lrange $least 0 [expr {([llength $least] + 1) / 2 - 1}]] { lappend names [lindex $item 0] }
        }
        foreach name $names {
          swap $name [dict get $batch $name]
          dict unset batch $name
          dict set rejected $step,$name 1
          incr undone
        }
      }
      dict for {name master} $batch {
        dict set moves $name [list $from $to $master]
      }
      incr moved [dict size $batch]
      puts [format "recover %s batch %d ps: %d moved, %d undone, setup at ss %.1f, hold at ff %.1f" \
        $step $threshold [dict size $batch] $undone [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
    }
  }
  puts "recover $step: $moved cells moved"
}

if {![timing_met]} {
  puts "recover: the routed design misses a margin before any swap; no cell is moved"
} else {
  recover_step L-R L R
  recover_step SL-R SL R
  recover_step SL-L SL L
}

# summary
set changes {}
set lines {}
foreach name [lsort [dict keys $moves]] {
  lassign [dict get $moves $name] from to master
  dict incr changes "$from->$to"
  lappend lines "$name $master [[[$block findInst $name] getMaster] getName]"
}
set channel [open $reports/recover_swaps.txt w]
puts $channel [join $lines \n]
close $channel
foreach change {SL->R SL->L L->R} {
  set count [expr {[dict exists $changes $change] ? [dict get $changes $change] : 0}]
  puts "recover: $count cells $change"
}
timing_summary after
report_power -corner tt > $reports/recover_power_after.txt
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/recover_setup.txt
report_checks -corner ff -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/recover_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/recover_limits.txt
if {![timing_met]} { error "the recovered design misses a margin" }
puts "recover: [expr {[clock seconds] - $start}] s"

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
