set models [lindex $argv 0]

foreach liberty [lrange $argv 1 end] {
  read_liberty $liberty
}
write_cell_models $models
