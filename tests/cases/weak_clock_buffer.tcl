# Deliberate test fault: swap the busiest leaf clock buffer of a routed database for a weak cell, in place.
# The database is rewritten in place, so it must lie inside the working folder and never
# behind the build link, which leads to the real build.
set database $::env(FAULT_DB)
if {![string match [pwd]/* [file normalize $database]]} {
  error "$database lies outside [pwd]; damage only a copy of the project"
}
read_db $database
set block [ord::get_db_block]

# leaf buffer of the core clock with the most loads
set chosen NULL
set loads 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set count [llength [$net getITerms]]
  if {$count > $loads} {
    set chosen $inst
    set loads $count
  }
}
if {$chosen eq "NULL"} { error "no leaf clock buffer in $database" }

set weak [[ord::get_db] findMaster $::env(FAULT_MASTER)]
if {$weak eq "NULL"} { error "no master $::env(FAULT_MASTER)" }
puts "[$chosen getName]: [[$chosen getMaster] getName] replaced by [$weak getName], driving [expr {$loads - 1}] pins"
$chosen swapMaster $weak
write_db $database
