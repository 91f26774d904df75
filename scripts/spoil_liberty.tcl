# a copy of a Liberty view with the clock-to-output delays of one pin shifted
lassign $argv source target pin shift
set input [open $source]
set lines [split [read $input] "\n"]
close $input

set in_pin 0
set in_delay 0
set shifted 0
set spoiled {}
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set in_pin [expr {$name eq $pin}]
  } elseif {$in_pin && [regexp {^\s*(cell_rise|cell_fall)\s*\(} $line]} {
    set in_delay 1
  } elseif {$in_delay && [regexp {^(\s*values\s*\(\s*")([^"]+)("\s*\);.*)$} $line -> head numbers tail]} {
    set numbers [lmap number [split $numbers ,] {format %.3f [expr {[string trim $number] + $shift}]}]
    set line "$head[join $numbers {, }]$tail"
    set in_delay 0
    incr shifted
  }
  lappend spoiled $line
}
if {!$shifted} {
  error "spoil_liberty: $pin has no clock-to-output table in $source"
}

set output [open $target w]
puts -nonewline $output [join $spoiled "\n"]
close $output
