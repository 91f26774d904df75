# rows of the Ports table of the interface document: {name direction width clock}
proc interface_ports {path} {
  set input [open $path]
  set lines [split [read $input] "\n"]
  close $input

  set heading [lsearch -exact $lines "Ports"]
  if {$heading < 0 || ![string match "---*" [lindex $lines $heading+1]]} {
    error "interface_ports: $path has no Ports section"
  }
  set borders {}
  for {set at [expr {$heading + 2}]} {$at < [llength $lines] && [llength $borders] < 3} {incr at} {
    if {[regexp {^=+( +=+)+$} [lindex $lines $at]]} {
      lappend borders $at
    }
  }
  if {[llength $borders] != 3} {
    error "interface_ports: the Ports table of $path has no header and end"
  }

  # columns from the border line
  set columns {}
  foreach span [regexp -all -inline -indices {=+} [lindex $lines [lindex $borders 0]]] {
    lappend columns $span
  }
  set header {}
  foreach span $columns {
    lappend header [string trim [string range [lindex $lines [lindex $borders 0]+1] {*}$span]]
  }
  if {[lrange $header 0 3] ne {port dir width clock}} {
    error "interface_ports: the Ports table of $path has the columns $header"
  }

  set ports {}
  for {set at [expr {[lindex $borders 1] + 1}]} {$at < [lindex $borders 2]} {incr at} {
    set line [lindex $lines $at]
    set fields {}
    foreach span $columns {
      lappend fields [string trim [string range $line {*}$span]]
    }
    lassign $fields name direction width clock
    # a wrapped function text continues the row above
    if {$name eq "" && $direction eq "" && $width eq ""} {
      continue
    }
    if {![regexp {^``(\w+)``$} $name -> name] || $direction ni {in out} || ![string is integer -strict $width]} {
      error "interface_ports: cannot read the row '$line' of $path"
    }
    lappend ports [list $name $direction $width $clock]
  }
  if {![llength $ports]} {
    error "interface_ports: the Ports table of $path is empty"
  }
  return $ports
}

# every bit of those ports: {bit direction clock}
proc interface_bits {path} {
  set bits {}
  foreach port [interface_ports $path] {
    lassign $port name direction width clock
    if {$width == 1} {
      lappend bits [list $name $direction $clock]
      continue
    }
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits [list "$name\[$bit\]" $direction $clock]
    }
  }
  return $bits
}
