# a copy of the abstract with lde_tvalid moved to the middle of the north edge
set input [open [lindex $argv 0]]
set lines [split [read $input] "\n"]
close $input

set in_pin 0
set moved 0
set spoiled {}
foreach line $lines {
  regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height
  if {[string trim $line] eq "PIN lde_tvalid"} {
    set in_pin 1
  } elseif {$in_pin && [string trim $line] eq "END lde_tvalid"} {
    set in_pin 0
  } elseif {$in_pin && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set x [expr {$width / 2}]
    set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x [expr {$height - ($x2 - $x1)}] \
      [expr {$x + ($y2 - $y1)}] $height]
    incr moved
  }
  lappend spoiled $line
}
if {!$moved} {
  error "spoil_lef: no shape of lde_tvalid in [lindex $argv 0]"
}

set output [open [lindex $argv 1] w]
puts -nonewline $output [join $spoiled "\n"]
close $output
