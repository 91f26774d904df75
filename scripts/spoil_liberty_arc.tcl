# a copy of a Liberty view in which one input pin without arcs takes the timing groups of another input pin
lassign $argv source target pin donor
set input [open $source]
set lines [split [read $input] "\n"]
close $input

# the indices of the line that opens a pin's group and of the line that closes it, by brace depth
proc pin_block {lines pin} {
  set start -1
  set depth 0
  set index 0
  foreach line $lines {
    if {$start < 0 && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] && $name eq $pin} {
      set start $index
    }
    if {$start >= 0} {
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if {$depth == 0 && $index > $start} {
        return [list $start $index]
      }
    }
    incr index
  }
  return {}
}

# the donor's timing groups: each line inside its pin group from a timing group's opening line on, at any depth
# below the pin's own
set block [pin_block $lines $donor]
set groups {}
if {[llength $block]} {
  lassign $block start end
  set depth 0
  foreach line [lrange $lines $start [expr {$end - 1}]] {
    if {$depth >= 1 && ([regexp {^\s*timing\s*\(} $line] || $depth >= 2)} {
      lappend groups $line
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
  }
}
if {![llength $groups]} {
  error "spoil_liberty_arc: $donor has no timing group in $source"
}

# the groups go in before the line that closes the pin's group
set block [pin_block $lines $pin]
if {![llength $block]} {
  error "spoil_liberty_arc: no pin $pin in $source"
}
set spoiled [linsert $lines [lindex $block 1] {*}$groups]
set output [open $target w]
puts -nonewline $output [join $spoiled "\n"]
close $output
