set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# engine columns
# Each engine is fenced into a column of its own between the tile halves and the tree SRAM, west to east by index,
# so that the job bus runs across the columns on the horizontal layers instead of up and down a stack of engines.
# The global placer reads a region's members only through a group. An exclusive fence failed (GPL-0301: 1,285 um2
# of fixed area counted in the first column), so the regions are inclusive.
set west 64.0
set east 169.0
set south 44.0
set north 122.0
set engines 3
set width [expr {($east - $west) / $engines}]
for {set engine 0} {$engine < $engines} {incr engine} {
  set region [odb::dbRegion_create $block engine_$engine]
  $region setRegionType INCLUSIVE
  set x1 [expr {round(($west + $engine * $width) * $dbu)}]
  set x2 [expr {round(($west + ($engine + 1) * $width) * $dbu)}]
  odb::dbBox_create $region $x1 [expr {round($south * $dbu)}] $x2 [expr {round($north * $dbu)}]
  set group [odb::dbGroup_create $region engine_$engine]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "g_engine\\\[$engine\\\].u_engine/*" [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "engine $engine has no cells"
  }
  puts "engine $engine: $members cells in a column [expr {$x1 / double($dbu)}] to [expr {$x2 / double($dbu)}] um"
}
