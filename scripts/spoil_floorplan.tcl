read_db $::env(VCB_ODB)
set block [ord::get_db_block]

# one macro turned to FS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus LOCKED
    break
  }
}

# one west pin moved to the north edge
set port [$block findBTerm lde_tvalid]
set die [$block getDieArea]
set pin [lindex [$port getBPins] 0]
set shape [lindex [$pin getBoxes] 0]

set layer [[[ord::get_db] getTech] findLayer M5]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer [expr {$x - 12}] [expr {[$die yMax] - 48}] [expr {$x + 12}] [$die yMax]
$pin setPlacementStatus FIRM

write_db $::env(VCB_SPOILED_ODB)
