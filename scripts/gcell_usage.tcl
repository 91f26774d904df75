# Wires and available tracks of every gcell, as lists of {available wires} per layer name, x outer, y inner.
# The router saves blockages and layer adjustments as usage of the full track count. Routing again with
# every net set aside leaves that reduction alone, so wires and available tracks can be told apart. The
# second route changes the session's database, so read it again before anything else is measured.
proc gcell_usage {block layers} {
  set grid [$block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  foreach layer $layers {
    set values {}
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        lappend values [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]
      }
    }
    set routed([$layer getName]) $values
  }

  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      $net setSpecial
    }
  }
  global_route -allow_congestion
  set grid [$block getGCellGrid]

  set result {}
  foreach layer $layers {
    set name [$layer getName]
    set values {}
    set index 0
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set capacity [lindex $routed($name) $index]
        set usage [lindex $routed($name) [expr {$index + 1}]]
        incr index 2
        set reduction [$grid getUsage $layer $x $y]
        lappend values [expr {$capacity - $reduction}] [expr {$usage - $reduction}]
      }
    }
    dict set result $name $values
  }
  return $result
}
