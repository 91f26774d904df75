read_db $::env(VCB_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set share_limit 2.0
set usage_limit 0.9

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "check_congestion: FAIL, $::env(VCB_ODB) holds no global route"
  exit 1
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    puts "check_congestion: FAIL, $::env(VCB_ODB) has detailed routes, the check reads a global route"
    exit 1
  }
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set layers {}
for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}

source [file join [file dirname [info script]] gcell_usage.tcl]
set usage [gcell_usage $block $layers]

set total_overflow 0
set failures 0
set judged_gcells 0
set judged_crowded 0
set crowded_map {}
puts "check_congestion: layer  gcells  above 90%  share   overflow"
foreach layer $layers {
  set name [$layer getName]
  set gcells 0
  set crowded 0
  set overflow 0
  set values [dict get $usage $name]
  set index 0
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set available [lindex $values $index]
      set wires [lindex $values [expr {$index + 1}]]
      incr index 2
      if {$wires > $available} {
        set overflow [expr {$overflow + $wires - $available}]
      }
      if {$available <= 0 && $wires <= 0} {
        continue
      }
      incr gcells
      if {$wires > $usage_limit * $available} {
        incr crowded
        if {$name in {M2 M3 M4 M5}} {
          dict incr crowded_map [expr {$x * 8 / $columns}],[expr {$y * 8 / $rows}]
        }
      }
    }
  }
  set share [expr {$gcells ? 100.0 * $crowded / $gcells : 0.0}]
  set judged [expr {$name in {M2 M3 M4 M5}}]
  puts [format "check_congestion: %-5s %7d %10d %6.2f%% %9d%s" $name $gcells $crowded $share \
    [expr {round($overflow)}] [expr {$judged ? "" : "  (not judged)"}]]
  set total_overflow [expr {$total_overflow + $overflow}]
  if {$judged} {
    incr judged_gcells $gcells
    incr judged_crowded $crowded
    if {$share > $share_limit} {
      incr failures
    }
  }
}
# where the crowded gcells of M2 to M5 lie, on an 8 x 8 grid over the die, north at the top
for {set row 7} {$row >= 0} {incr row -1} {
  set line "check_congestion: map"
  for {set column 0} {$column < 8} {incr column} {
    append line [format " %5d" [expr {[dict exists $crowded_map $column,$row] ? [dict get $crowded_map $column,$row] : 0}]]
  }
  puts $line
}
puts [format "check_congestion: M2 to M5 together %.2f%% above 90%%" \
  [expr {$judged_gcells ? 100.0 * $judged_crowded / $judged_gcells : 0.0}]]

puts [format "check_congestion: total overflow %d" [expr {round($total_overflow)}]]
if {$total_overflow > 0} {
  incr failures
}
if {$failures} {
  puts "check_congestion: FAIL, overflow or more than 2% of gcells above 90% usage on M2 to M5"
  exit 1
}
puts "check_congestion: PASS"
