proc abstract_pins {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set pins [dict create]
  set name ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set name [lindex $words 1]; set use ""; set layer ""; set rects {} }
      USE { set use [lindex $words 1] }
      LAYER { set layer [lindex $words 1] }
      RECT { if {$name ne ""} { lappend rects [list $layer {*}[lrange $words 1 4]] } }
      END {
        if {$name ne "" && [lindex $words 1] eq $name} {
          if {$use eq "SIGNAL"} {
            if {[llength $rects] != 1} { error "abstract pin $name has [llength $rects] shapes, not one" }
            dict set pins $name [lindex $rects 0]
          }
          set name ""
        }
      }
    }
  }
  return $pins
}
