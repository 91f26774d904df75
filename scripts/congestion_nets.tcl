# Crowded gcells of one layer (VCB_LAYER) of a global route, by place: for each window of 20 x 40 um, the crowded
# count and the buses whose guides cross them most, in wires a crowded gcell.
read_db $::env(VCB_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer $::env(VCB_LAYER)]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $layer eq "NULL"} {
  puts "congestion_nets: FAIL, no global route or no layer $::env(VCB_LAYER) in $::env(VCB_ODB)"
  exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set dbu [$tech getDbUnitsPerMicron]

# bus names through each gcell
set buses [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  regsub -all {\[\d+\]} [string map {\\ {}} [$net getName]] {[*]} bus
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $layer} {
      continue
    }
    set box [$guide getBox]
    for {set x [expr {[$box xMin] / $pitch_x}]} {$x <= ([$box xMax] - 1) / $pitch_x} {incr x} {
      for {set y [expr {[$box yMin] / $pitch_y}]} {$y <= ([$box yMax] - 1) / $pitch_y} {incr y} {
        dict lappend buses $x,$y $bus
      }
    }
  }
}

source [file join [file dirname [info script]] gcell_usage.tcl]
set values [dict get [gcell_usage $block [list $layer]] [$layer getName]]

# windows
set crowded [dict create]
set crossings [dict create]
set index 0
set total 0
for {set x 0} {$x < [llength $grid_x]} {incr x} {
  for {set y 0} {$y < [llength $grid_y]} {incr y} {
    set available [lindex $values $index]
    set wires [lindex $values [expr {$index + 1}]]
    incr index 2
    if {$available <= 0 || $wires <= 0.9 * $available} {
      continue
    }
    incr total
    set window [expr {int($x * $pitch_x / (20.0 * $dbu)) * 20}],[expr {int($y * $pitch_y / (40.0 * $dbu)) * 40}]
    dict incr crowded $window
    if {[dict exists $buses $x,$y]} {
      foreach bus [dict get $buses $x,$y] {
        dict incr crossings "$window $bus"
      }
    }
  }
}
puts "congestion_nets: [$layer getName] crowded gcells $total"
foreach {window count} [lsort -stride 2 -index 1 -integer -decreasing $crowded] {
  set leading {}
  dict for {key wires} $crossings {
    if {[lindex $key 0] eq $window} {
      lappend leading [list [lindex $key 1] $wires]
    }
  }
  set text {}
  foreach entry [lrange [lsort -index 1 -integer -decreasing $leading] 0 4] {
    lappend text [format "%s %.1f" [lindex $entry 0] [expr {double([lindex $entry 1]) / $count}]]
  }
  lassign [split $window ,] wx wy
  puts [format "congestion_nets: x %3d y %3d um: %4d crowded, %s" $wx $wy $count [join $text ", "]]
}
puts "congestion_nets: done"
