read_db $::env(FINAL_DB)
source [file join [file dirname [info script]] setup.tcl]
read_spef $::env(FINAL_SPEF)

# constraints of one mode with the port budgets resolved
# All three corners are loaded, so each budget refers to the register whose clock arrival is
# nearest the mean at every corner.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(MODE_SDC)

# first line and port drivers
# The writer's stamp names the tool and its build, so a line that names the make target takes
# its place. Each set_driving_cell names the library of the first corner loaded, which a
# session at another corner lacks, so the option is dropped and the cell is taken from
# whichever corner's library is read.
set channel [open $::env(MODE_SDC)]
set text [read $channel]
close $channel
regsub {^#[^\n]*generated-by:[^\n]*\n} $text {} text
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $::env(MODE_SDC) w]
puts -nonewline $channel "# Written by make views from $::env(SDC) (flow/mode_sdc.tcl); do not edit.\n$text"
close $channel
