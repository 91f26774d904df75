read_db $::env(VCB_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set utilization 0.46
set aspect 1.2
set margin 1.08
set row_height 0.27
set site_width 0.054
set tap_distance 25.0

proc area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# cells as placed after the scan swap, and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set cell_area [expr {$cell_area + [area $master]}]
}

# taps: one each end of a row and one every tap distance, about two thirds of the rows across the full width
set tap_area [area [$db findMaster TAPCELL_ASAP7_75t_L]]
set filled [expr {$cell_area + $macro_area}]
for {set pass 0} {$pass < 4} {incr pass} {
  set core [expr {$filled / $utilization}]
  set height [expr {sqrt($core / $aspect)}]
  set rows [expr {$height / $row_height}]
  set taps [expr {$rows * (2 + $aspect * $height / $tap_distance)}]
  set filled [expr {$cell_area + $macro_area + $taps * $tap_area}]
}

# die on the row grid, width 1.2 times height
set die_rows [expr {int(ceil((sqrt($filled / $utilization / $aspect) + 2 * $margin) / $row_height))}]
set die_height [expr {$die_rows * $row_height}]
set die_width [expr {$aspect * $die_height}]
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "cells %.0f um2, macros %.0f um2, taps %.0f um2" $cell_area $macro_area [expr {$taps * $tap_area}]]
puts [format "die %.3f x %.3f um, core %.0f um2, utilization %.1f%%" $die_width $die_height $core_area \
  [expr {100 * $filled / $core_area}]]
