read_db $::env(PATH_DB)
source flow/setup.tcl
read_spef $::env(PATH_SPEF)

set ::clock_tree_built 1
read_constraints $::env(PATH_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set corner $::env(PATH_CORNER)
set reports $::env(PATH_REPORTS)
file mkdir $reports

# read path of a transfer through the new read-data terms
# Every read-data flop now takes its next state from a new gate, whose inputs are the release's
# read multiplexer and the new counter, so the worst paths into those flops and on to the fabric
# side are the AHB read paths that the change touches.
set read_flops [get_pins {u_regs.rdata*/D}]
set counter_flops [get_pins {u_regs.g_counter[10].value*/CLK}]
set delay [expr {$corner eq "ss" ? "max" : "min"}]
report_checks -corner $corner -path_delay $delay -to $read_flops -group_path_count 3 \
  -fields {slew cap fanout} -digits 1 > $reports/read_$corner.rpt
report_checks -corner $corner -path_delay $delay -from $counter_flops -to $read_flops -group_path_count 3 \
  -fields {slew cap fanout} -digits 1 > $reports/counter_read_$corner.rpt
report_checks -corner $corner -path_delay $delay -from [get_pins {u_regs.rdata*/CLK}] -group_path_count 3 \
  -fields {slew cap fanout} -digits 1 > $reports/read_to_fabric_$corner.rpt
foreach report {read counter_read read_to_fabric} {
  set channel [open $reports/${report}_$corner.rpt]
  set text [read $channel]
  close $channel
  if {![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack state]} {
    error "$reports/${report}_$corner.rpt holds no path"
  }
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end
  puts [format "read path %-15s at %s: %s %.1f ps, %s to %s" $report $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack $start $end]
  if {$state eq "VIOLATED"} { puts "FAIL read path $report at $corner" }
}
