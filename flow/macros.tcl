set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set halo $::env(VCB_MACRO_HALO)
set channel $::env(VCB_PIN_CHANNEL)
set channel_density $::env(VCB_PIN_CHANNEL_DENSITY)

# x on the site grid unless a macro abuts another, y on the M4 track pitch so that the pins sit on tracks
set site_width 0.054
set track_pitch 0.048

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

# macros by master and half
set half_a {}
set half_b {}
set tree {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {$master eq "fakeram_256x64"} {
    if {[string match $::env(VCB_HALF_A_MACROS) [$inst getName]]} {
      lappend half_a $inst
    } elseif {[string match $::env(VCB_HALF_B_MACROS) [$inst getName]]} {
      lappend half_b $inst
    } else {
      error "[$inst getName] belongs to neither SRAM half"
    }
  } elseif {$master eq "fakeram7_64x256"} {
    lappend tree $inst
  } else {
    error "no place is planned for macro [$inst getName] ($master)"
  }
}
if {[llength $half_a] != 4 || [llength $half_b] != 4 || [llength $tree] != 1} {
  error "expected 4 + 4 fakeram_256x64 and 1 fakeram7_64x256, found [llength $half_a] + [llength $half_b] and [llength $tree]"
}
set half_a [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $half_a]
set half_b [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $half_b]

# tile halves, west edge
# Each half is two mirrored pairs (FN, N) with the pin edges of a pair facing one channel. The inner macros of the two
# pairs abut back to back, and the west macro is flush with the core edge.
set bank_width [expr {[[[lindex $half_a 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $half_a 0] getMaster] getHeight] / double($dbu)}]
set slot_x [list $core_left]
lappend slot_x [snap_up [expr {$core_left + $bank_width + $channel}] $site_width]
lappend slot_x [expr {[lindex $slot_x 1] + $bank_width}]
lappend slot_x [snap_up [expr {[lindex $slot_x 2] + $bank_width + $channel}] $site_width]
set slot_orient {MY R0 MY R0}
set half_a_y [snap_down [expr {$core_top - $bank_height}] $track_pitch]
set half_b_y [snap_up $core_bottom $track_pitch]

foreach inst $half_a x $slot_x orient $slot_orient {
  place_sram $inst $x $half_a_y $orient
}
foreach inst $half_b x $slot_x orient $slot_orient {
  place_sram $inst $x $half_b_y $orient
}

# tree SRAM, north-east corner, pins facing west
set tree [lindex $tree 0]
set tree_width [expr {[[$tree getMaster] getWidth] / double($dbu)}]
set tree_height [expr {[[$tree getMaster] getHeight] / double($dbu)}]
set tree_x [snap_down [expr {$core_right - $tree_width}] $site_width]
set tree_y [snap_down [expr {$core_top - $tree_height}] $track_pitch]
place_sram $tree $tree_x $tree_y R0

# Halos: rows are cut away on the macro sides that face the core, so that no cell or tap can sit there.
proc cut_rows_in {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cut_low [expr {round($x1 * $dbu)}]
  set cut_high [expr {round($x2 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($y1 * $dbu) || [$box yMin] >= round($y2 * $dbu)} {
      continue
    }
    if {[$box xMax] <= $cut_low || [$box xMin] >= $cut_high} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_low - $left) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $left $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_start [expr {$left + int(ceil(($cut_high - $left) / double($pitch))) * $pitch}]
    set east_sites [expr {($right - $east_start) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

set half_right [expr {[lindex $slot_x 3] + $bank_width}]
set half_a_bottom $half_a_y
set half_b_top [expr {$half_b_y + $bank_height}]
foreach x $slot_x {
  cut_rows_in $x [expr {$half_a_bottom - $halo}] [expr {$x + $bank_width}] $half_a_bottom
  cut_rows_in $x $half_b_top [expr {$x + $bank_width}] [expr {$half_b_top + $halo}]
}
cut_rows_in $half_right [expr {$half_a_bottom - $halo}] [expr {$half_right + $halo}] $core_top
cut_rows_in $half_right $core_bottom [expr {$half_right + $halo}] [expr {$half_b_top + $halo}]
cut_rows_in [expr {$tree_x - $halo}] [expr {$tree_y - $halo}] $core_right $tree_y

# The pin channels get a partial blockage, so that global placement fills them only with what the macro pins pull in.
# It turns soft after global placement (flow/global_place_post.tcl), so that legalization and the hold buffers of the
# clock-tree stage can use the rows.
set channel_left [list [expr {$core_left + $bank_width}] [expr {[lindex $slot_x 2] + $bank_width}]]
set channel_right [list [lindex $slot_x 1] [lindex $slot_x 3]]
foreach left $channel_left right $channel_right {
  create_blockage -region [list $left $half_a_bottom $right $core_top] -max_density $channel_density
  create_blockage -region [list $left $core_bottom $right $half_b_top] -max_density $channel_density
}
create_blockage -region [list [expr {$tree_x - $channel}] $tree_y $tree_x $core_top] -max_density $channel_density
