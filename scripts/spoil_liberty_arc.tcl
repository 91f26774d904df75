# a copy of a Liberty view in which one input pin without arcs takes the timing groups of another input pin
lassign $argv source target pin donor
set input [open $source]
set lines [split [read $input] "\n"]
close $input

# the donor's timing groups
set groups {}
set inside 0
set depth 0
foreach line $lines {
  if {!$inside && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] && $name eq $donor} {
    set inside 1
    set depth 0
  }
  if {$inside} {
    if {$depth >= 1 && ([regexp {^\s*timing\s*\(} $line] || $depth >= 2)} {
      lappend groups $line
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth == 0 && [llength $groups]} {
      break
    }
  }
}
if {![llength $groups]} {
  error "spoil_liberty_arc: $donor has no timing group in $source"
}

set spoiled {}
set inside 0
set done 0
foreach line $lines {
  if {!$inside && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] && $name eq $pin} {
    set inside 1
    set depth 0
  }
  if {$inside} {
    set before $depth
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth == 0 && $before > 0} {
      lappend spoiled {*}$groups
      set inside 0
      set done 1
    }
  }
  lappend spoiled $line
}
if {!$done} {
  error "spoil_liberty_arc: no pin $pin in $source"
}
set output [open $target w]
puts -nonewline $output [join $spoiled "\n"]
close $output
