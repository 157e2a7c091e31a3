read_db $::env(FINAL_DB)

# Every layer in use is blocked over the whole block, so the design above joins it at its pins
# and routes no wire across it.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

# first line
# The writer's stamp names the tool and its build. It gives way to a line that names the make
# target, so the committed copy carries no tool name and stays equal to the built one.
set channel [open $::env(ABSTRACT_LEF)]
set text [read $channel]
close $channel
regsub {^#[^\n]*generated-by:[^\n]*\n} $text {} text

# rvt implant
# Each flavour's implant blocks the whole block, so the rvt implant adds nothing that the lvt
# implant does not already say. It is left out, so that a part recovered to rvt keeps the
# abstract of its slot.
regsub -all {    LAYER RVT[NP] ;\n(     RECT [^\n]*\n)+} $text {} text
set channel [open $::env(ABSTRACT_LEF) w]
puts -nonewline $channel "# Written by make views from the routed database (flow/abstract.tcl); do not edit.\n$text"
close $channel
