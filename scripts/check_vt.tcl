# share of SLVT cells among the standard cells of a database, held to the 28% limit
read_db $::env(VCB_ODB)
set limit 28.0
if {[info exists ::env(VCB_VT_LIMIT)]} {
  set limit $::env(VCB_VT_LIMIT)
}

set counts [dict create R 0 L 0 SL 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    incr other
  }
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + $other}]
if {$total == 0} {
  puts "check_vt: FAIL, no standard cells in $::env(VCB_ODB)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check_vt: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%), other %d" $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $other]
if {$share > $limit} {
  puts [format "check_vt: FAIL, SLVT share %.1f%% above %.0f%%" $share $limit]
  exit 1
}
puts "check_vt: PASS"
