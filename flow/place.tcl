read_db $::env(FLOORPLAN_DB)
source [file join [file dirname [info script]] setup.tcl]
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# The library's scan flops have extra pins, so each flop is replaced by a new instance of the
# same name rather than swapped in place. Scan enable comes straight from its port, and the
# scan inputs are stitched after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops: $swapped"

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# scan chains
# Chain 15 holds the hclk flops and chains 0 to 14 the clk flops, each chain a strip of the
# core from west to east, run up and down in bands of two rows. A chain never ends on the
# first stage of a synchronizer, whose output must not reach a scan port directly.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc clock_port {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return "" }
  if {[$driver getTypeName] eq "dbBTerm"} {
    return [$driver getName]
  }
  set inst [$driver getInst]
  foreach pin {CLK A} {
    set input [$inst findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_port [$input getNet]] }
  }
  return ""
}
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set domain {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  dict lappend domain [clock_port [[$inst findITerm CLK] getNet]] $inst
}
if {[lsort [dict keys $domain]] ne {clk hclk}} {
  error "scan flops on clocks [dict keys $domain], expected clk and hclk"
}

# synchronizer first stages, by register name
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  set name [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}]
  dict lappend registers $name $inst
}
set first_stage {}
foreach name $sync_first_stages {
  if {![dict exists $registers $name]} { error "synchronizer first stage $name is not in the netlist" }
  foreach inst [dict get $registers $name] {
    dict set first_stage [$inst getName] [expr {[$inst findITerm SI] eq "NULL" ? "$name (no scan flop)" : $name}]
  }
}
foreach pattern $sync_first_registers {
  foreach name [lsearch -all -inline -regexp [dict keys $registers] $pattern] {
    if {$name ni $sync_first_stages} { error "synchronizer register $name is missing from sync_first_stages" }
  }
}
puts "synchronizer first stages: [join [lsort [dict values $first_stage]] {, }]"

set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
set core_flops [lsort -integer -index 0 [lmap inst [dict get $domain clk] { list [lindex [$inst getLocation] 0] $inst }]]
set per_chain [expr {double([llength $core_flops]) / 15}]
for {set chain 0} {$chain < 15} {incr chain} {
  set strip [lrange $core_flops [expr {int(round($chain * $per_chain))}] [expr {int(round(($chain + 1) * $per_chain)) - 1}]]
  lappend chains [serpentine [lmap item $strip { lindex $item 1 }] $band]
}
lappend chains [serpentine [dict get $domain hclk] $band]

proc drop_dangling {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads} return
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs { drop_dangling $input }
}

set index 0
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  while {$last >= 0 && [dict exists $first_stage [[lindex $flops $last] getName]]} { incr last -1 }
  if {$last < 0} { error "chain $index holds synchronizer first stages only" }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  drop_dangling $tied
  puts "scan chain $index: [llength $flops] flops"
  incr index
}

# port buffers, after the chains so that the scan outputs get theirs
# The port buffering passes over rst_n, whose loads are the reset synchronizer's set pins and
# its bypass gate, so it gets its buffer by hand. Timing repair removes buffers that it finds of
# no use, so the port buffers are kept out of every later repair.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net rst_n -buffer_name input_rst_n -net_name rst_n_buffered
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)} [$inst getName]]} { $inst setDoNotTouch 1 }
}

# spare cells, where the part asks for them
if {[info exists ::env(SPARE_COLUMNS)] && $::env(SPARE_COLUMNS) ne ""} {
  source [file join [file dirname [info script]] spares.tcl]
}

# repair and legalization
# The half-density strips at the macro pins have served global placement. They are removed
# before legalization, since the taps and end caps inside them count as misplaced there.
estimate_parasitics -placement
repair_design
repair_timing -setup
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
check_placement
check_constrained $::env(STAGE_REPORTS)/place_unconstrained.txt
check_supply

# reports at the slow corner
report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(STAGE_REPORTS)/place_paths.txt
report_checks -corner ss -path_delay max -format end -group_path_count 200 > $::env(STAGE_REPORTS)/place_ends.txt
foreach corner {ss tt ff} {
  puts "setup at $corner: worst [worst_slack -max -corner $corner] total [total_negative_slack -max -corner $corner]"
}
report_design_area

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
write_verilog [file rootname $::env(STAGE_DEF)].v
