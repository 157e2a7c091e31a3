read_db $::env(PATH_DB)
source [file join [file dirname [info script]] setup.tcl]
read_spef $::env(PATH_SPEF)

set ::clock_tree_built 1
read_constraints $::env(PATH_SDC)
set_propagated_clock [all_clocks]

# analysis of the sign-off, with the derates of the constraints
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The margin and the report digits are in ps, which the libraries set as the time unit.
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} { error "the margin is in ps, but the timer's unit is [sta::unit_scale time] s" }

set corner $::env(PATH_CORNER)
set margin $::env(PATH_MARGIN)
set reports $::env(PATH_REPORTS)
file mkdir $reports

# unit of a pin, its instance name up to the first u_ part
proc unit {name} {
  if {![regexp {^(.*)/[^/]+$} $name -> instance]} { return port }
  set parts [split $instance ./]
  if {[llength $parts] == 1} { return "" }
  set unit {}
  foreach part $parts {
    lappend unit $part
    if {[string match u_* $part]} break
  }
  join $unit .
}

proc units {pins} {
  set found {}
  foreach pin $pins {
    set name [unit [get_full_name $pin]]
    if {$name ni {"" port}} { dict set found $name 1 }
  }
  lsort [dict keys $found]
}

# Cells that synthesis and repair named by number carry no unit in their names. Each is
# given the unit that takes all its fanout, else the one unit on both sides of it, else the
# one unit that feeds it.
set cells {}

proc report_paths {name args} {
  global reports cells
  report_checks {*}$args -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1 > $reports/$name.rpt
  foreach end [find_timing_paths {*}$args] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[dict exists $cells $name]} continue
      if {[unit $name] ne ""} {
        dict set cells $name [list [unit $name] name - -]
        continue
      }
      if {[get_property $pin direction] ne "output"} continue
      set fanin [units [get_fanin -to $pin -flat -startpoints_only]]
      set fanout [units [get_fanout -from $pin -flat -endpoints_only]]
      set shared [lmap one $fanin { if {$one ni $fanout} continue; set one }]
      if {[llength $fanout] == 1} {
        set chosen [list [lindex $fanout 0] fanout]
      } elseif {[llength $shared] == 1} {
        set chosen [list [lindex $shared 0] shared]
      } elseif {[llength $fanin] == 1} {
        set chosen [list [lindex $fanin 0] fanin]
      } else {
        set chosen {- none}
      }
      set sides [lmap side [list $fanin $fanout] { expr {[llength $side] ? [join $side ,] : "-"} }]
      dict set cells $name [list {*}$chosen {*}$sides]
    }
  }
}

# worst paths of each group
report_paths setup -corner $corner -path_delay max -group_path_count 3
report_paths hold -corner $corner -path_delay min -group_path_count 3

# directory read data into the lookup stage
set directory [get_cells -quiet {g_dir*.u_dir_ram.u_macro}]
if {![llength $directory]} { error "no directory register file g_dir*.u_dir_ram.u_macro" }
set read_data [get_pins -of_objects $directory -filter "direction == output"]
report_paths lookup -corner $corner -path_delay max -from $directory -through $read_data \
  -group_path_count 5 -endpoint_path_count 1

# endpoints within the margin of their limit
report_checks -corner $corner -path_delay max -slack_max $margin -group_path_count 1000000 \
  -format end -digits 1 > $reports/setup_ends.rpt
report_checks -corner $corner -path_delay min -slack_max $margin -group_path_count 1000000 \
  -format end -digits 1 > $reports/hold_ends.rpt

# units of the pins on the reported paths
set channel [open $reports/units.tsv w]
puts $channel "pin\tunit\tby\tfanin\tfanout"
dict for {name row} $cells {
  puts $channel [join [list $name {*}$row] \t]
}
close $channel
puts "paths at $corner: setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
