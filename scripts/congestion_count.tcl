# Counts what lies under the crowded gcells of a global route: cell density and pins, the modules of their
# cells and of the nets routed through them. Writes VCB_COUNT_CSV (one row a bin of 4 x 4 gcells) for
# scripts/density_picture.py.
read_db $::env(VCB_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set usage_limit 0.9
set bin 4
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "congestion_count: FAIL, $::env(VCB_ODB) holds no global route"
  exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set dbu [$tech getDbUnitsPerMicron]
set judged {M2 M3 M4 M5}
set layers {}
foreach name $judged {
  lappend layers [$tech findLayer $name]
}

source [file join [file dirname [info script]] module_of.tcl]

proc stem_of {name} {
  regsub -all {\\} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

proc gcell_x {value} {
  return [expr {int($value / $::pitch_x)}]
}

proc gcell_y {value} {
  return [expr {int($value / $::pitch_y)}]
}

# cells and pins of each gcell
set cell_area [dict create]
set pin_count [dict create]
set cell_module [dict create]
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [gcell_x [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [gcell_y [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  set standard_area [expr {$standard_area + $area}]
  if {[dict exists $cell_area $x,$y]} {
    set area [expr {$area + [dict get $cell_area $x,$y]}]
  }
  dict set cell_area $x,$y $area
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      incr pins
    }
  }
  dict incr pin_count $x,$y $pins
  dict lappend cell_module $x,$y [module_of [$inst getName]]
}

# gcells that a scan flop or its scan mux covers
set flop_gcells [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFFHQN)} [[$inst getMaster] getName]] && ![string match *_scan_mux [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [gcell_x [$box xMin]]} {$x <= [gcell_x [expr {[$box xMax] - 1}]]} {incr x} {
    for {set y [gcell_y [$box yMin]]} {$y <= [gcell_y [expr {[$box yMax] - 1}]]} {incr y} {
      dict set flop_gcells $x,$y 1
    }
  }
}

# gcells each net's guides cross on the judged layers
set net_gcells [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set cells {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {M2 M3}} {
      continue
    }
    set box [$guide getBox]
    for {set x [gcell_x [$box xMin]]} {$x < [gcell_x [expr {[$box xMax] - 1}]] + 1} {incr x} {
      for {set y [gcell_y [$box yMin]]} {$y < [gcell_y [expr {[$box yMax] - 1}]] + 1} {incr y} {
        lappend cells $layer,$x,$y
      }
    }
  }
  if {$cells ne {}} {
    set owner ports
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set owner [module_of [[$iterm getInst] getName]]
        break
      }
    }
    dict set net_gcells [$net getName] [list $owner [lsort -unique $cells]]
  }
}

source [file join [file dirname [info script]] gcell_usage.tcl]
set usage [gcell_usage $block $layers]

# crowded gcells, over scan flops and elsewhere, and by the tracks left to wires
set hot [dict create]
foreach name $judged {
  set values [dict get $usage $name]
  set index 0
  set count 0
  set counts [dict create]
  set tracks [dict create]
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set available [lindex $values $index]
      set wires [lindex $values [expr {$index + 1}]]
      incr index 2
      if {$available <= 0 && $wires <= 0} {
        continue
      }
      set place [expr {[dict exists $flop_gcells $x,$y] ? "flop" : "other"}]
      set range [expr {$available <= 3 ? "0-3" : ($available <= 6 ? "4-6" : "7+")}]
      dict incr counts $place,all
      dict incr tracks $range,all
      if {$wires > $usage_limit * $available} {
        dict lappend hot $x,$y $name
        incr count
        dict incr counts $place,hot
        dict incr tracks $range,hot
      }
    }
  }
  puts [format "congestion_count: %s crowded gcells %d" $name $count]
  foreach place {flop other} label {"over scan flops" "elsewhere"} {
    set all [expr {[dict exists $counts $place,all] ? [dict get $counts $place,all] : 0}]
    set crowded [expr {[dict exists $counts $place,hot] ? [dict get $counts $place,hot] : 0}]
    puts [format "congestion_count: %s %-15s %6d gcells, %5d crowded (%4.1f%%)" $name $label $all $crowded \
      [expr {$all ? 100.0 * $crowded / $all : 0}]]
  }
  foreach range {0-3 4-6 7+} {
    set all [expr {[dict exists $tracks $range,all] ? [dict get $tracks $range,all] : 0}]
    set crowded [expr {[dict exists $tracks $range,hot] ? [dict get $tracks $range,hot] : 0}]
    puts [format "congestion_count: %s %-3s tracks free %6d gcells, %5d crowded (%4.1f%%)" $name $range $all $crowded \
      [expr {$all ? 100.0 * $crowded / $all : 0}]]
  }
}

# density under crowded gcells against the placed average, over a window of 5 x 5 gcells
set gcell_um2 [expr {double($pitch_x) * $pitch_y / $dbu / $dbu}]
proc window {dictionary x y} {
  set total 0.0
  for {set i -2} {$i <= 2} {incr i} {
    for {set j -2} {$j <= 2} {incr j} {
      if {[dict exists $dictionary [expr {$x + $i}],[expr {$y + $j}]]} {
        set total [expr {$total + [dict get $dictionary [expr {$x + $i}],[expr {$y + $j}]]}]
      }
    }
  }
  return $total
}
set placed_gcells [dict size $cell_area]
set all_area 0.0
set all_pins 0
dict for {key area} $cell_area {
  set all_area [expr {$all_area + $area}]
  incr all_pins [dict get $pin_count $key]
}
puts [format "congestion_count: standard cells %.0f um2 in %d gcells holding a cell centre, %.3f um2 each" \
  $standard_area $placed_gcells $gcell_um2]
puts [format "congestion_count: average under placed gcells: density %.2f, %.1f pins per um2" \
  [expr {$all_area / ($placed_gcells * $gcell_um2)}] [expr {$all_pins / ($placed_gcells * $gcell_um2)}]]
foreach name {M2 M3} {
  set area 0.0
  set pins 0
  set count 0
  set modules [dict create]
  set nets [dict create]
  dict for {key names} $hot {
    if {$name ni $names} {
      continue
    }
    lassign [split $key ,] x y
    set area [expr {$area + [window $cell_area $x $y]}]
    set pins [expr {$pins + [window $pin_count $x $y]}]
    incr count
    if {[dict exists $cell_module $key]} {
      foreach module [dict get $cell_module $key] {
        dict incr modules $module
      }
    }
  }
  set window_um2 [expr {25 * $gcell_um2 * $count}]
  puts [format "congestion_count: %s crowded gcells %d, 5 x 5 window: density %.2f, %.1f pins per um2" \
    $name $count [expr {$count ? $area / $window_um2 : 0}] [expr {$count ? $pins / $window_um2 : 0}]]
  set total [tcl::mathop::+ 0 {*}[dict values $modules]]
  foreach {module cells} [lsort -stride 2 -index 1 -integer -decreasing $modules] {
    puts [format "congestion_count: %s cells under crowded gcells: %-34s %6d %5.1f%%" $name $module $cells \
      [expr {100.0 * $cells / max($total, 1)}]]
  }

  # nets routed through the crowded gcells of this layer, by driver module and by name
  set owners [dict create]
  set stems [dict create]
  dict for {net entry} $net_gcells {
    lassign $entry owner cells
    set crossings 0
    foreach cell $cells {
      lassign [split $cell ,] layer x y
      if {$layer eq $name && [dict exists $hot $x,$y] && $name in [dict get $hot $x,$y]} {
        incr crossings
      }
    }
    if {$crossings} {
      dict incr owners $owner $crossings
      dict incr stems [stem_of $net] $crossings
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $owners]]
  foreach {owner crossings} [lsort -stride 2 -index 1 -integer -decreasing $owners] {
    puts [format "congestion_count: %s net crossings of crowded gcells by driver: %-26s %6d %5.1f%%" $name \
      $owner $crossings [expr {100.0 * $crossings / max($total, 1)}]]
  }
  foreach {stem crossings} [lrange [lsort -stride 2 -index 1 -integer -decreasing $stems] 0 29] {
    puts [format "congestion_count: %s net crossings by name: %-60s %6d" $name $stem $crossings]
  }
}

# bins for the picture
set out [open $::env(VCB_COUNT_CSV) w]
puts $out "x,y,density,pins_per_um2,crowded_m2,crowded_m3"
for {set bx 0} {$bx * $bin < $columns} {incr bx} {
  for {set by 0} {$by * $bin < $rows} {incr by} {
    set area 0.0
    set pins 0
    set m2 0
    set m3 0
    for {set x [expr {$bx * $bin}]} {$x < min(($bx + 1) * $bin, $columns)} {incr x} {
      for {set y [expr {$by * $bin}]} {$y < min(($by + 1) * $bin, $rows)} {incr y} {
        if {[dict exists $cell_area $x,$y]} {
          set area [expr {$area + [dict get $cell_area $x,$y]}]
          incr pins [dict get $pin_count $x,$y]
        }
        if {[dict exists $hot $x,$y]} {
          set names [dict get $hot $x,$y]
          incr m2 [expr {"M2" in $names}]
          incr m3 [expr {"M3" in $names}]
        }
      }
    }
    set bin_um2 [expr {$bin * $bin * $gcell_um2}]
    puts $out [format "%d,%d,%.3f,%.2f,%d,%d" $bx $by [expr {$area / $bin_um2}] [expr {$pins / $bin_um2}] $m2 $m3]
  }
}
close $out
puts "congestion_count: done"
