read_db $::env(CTS_DB)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set reports $::env(STAGE_REPORTS)

# routing layers
# Signals and clocks stay on M2 to M7, since M8 and M9 carry only the grid. Clock nets keep to
# M4 and above, near the M5 on which their wire was estimated.
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment $signal_layers 0.25

# register-file pin columns, entered along M4 only
source [file join [file dirname [info script]] pin_columns.tcl]
block_pin_columns

# global route
# A few gcell edges may end over the derated capacity where free tracks remain below it;
# detailed routing must then end without a marker. The congestion report is written either way.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {ss ff} {
  puts "global route at $corner: setup [worst_slack -max -corner $corner] total [total_negative_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
report_clock_sinks clk {ss tt ff}

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10

# Where ROUTE_HOLD_CELLS is 1, the hold delay cells are freed for this hold repair too. They
# give more delay for their area than the buffers that the repair takes otherwise.
set hold_cells_free [expr {[info exists ::env(ROUTE_HOLD_CELLS)] && $::env(ROUTE_HOLD_CELLS) eq "1"}]
if {$hold_cells_free} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin 8
if {$hold_cells_free} {
  set_dont_use $hold_cells
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/groute_setup.txt
report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/groute_hold.txt
foreach corner {ss tt ff} {
  puts "repaired global route at $corner: setup [worst_slack -max -corner $corner] total [total_negative_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
report_clock_sinks clk {ss tt ff}

# Detailed routing takes most of the run, so it starts only on a design that nearly meets
# timing at both corners.
set setup_floor -20
set hold_floor -5
if {[worst_slack -max -corner ss] < $setup_floor || [worst_slack -min -corner ff] < $hold_floor} {
  error "timing at global route is too far from met to route in detail"
}

# fill and detailed route
fill_rows
route_detail $reports/route_drc.rpt

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
