read_db $::env(VCB_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "check_floorplan: $message"
  incr ::failures
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# flow settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
set halo [dict get $settings VCB_MACRO_HALO]
set channel [dict get $settings VCB_PIN_CHANNEL]
if {abs($halo - 5) > 1} {
  fail "macro halo $halo um, planned near 5"
}
set layer_order {M1 M2 M3 M4 M5 M6 M7}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[dict get $settings $name] ni $layer_order} {
    fail "$name is [dict get $settings $name], outside M1 to M7"
  }
}

# outline and utilization
set die [$block getDieArea]
set core [box [$block getCoreArea]]
lassign $core core_x1 core_y1 core_x2 core_y2
set aspect [expr {[$die dx] / double([$die dy])}]
if {abs($aspect - 1.2) > 0.001} {
  fail [format "die width is %.4f times its height, planned 1.2" $aspect]
}
set core_area [expr {[um [expr {$core_x2 - $core_x1}]] * [um [expr {$core_y2 - $core_y1}]]}]
set filled 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set filled [expr {$filled + $area}]
  } elseif {[$master isCore] || [$master isEndCap]} {
    set filled [expr {$filled + $area}]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
      lappend cells $inst
    }
  }
}
set utilization [expr {100 * $filled / $core_area}]
puts [format "check_floorplan: utilization %.1f%%" $utilization]
if {abs($utilization - 46) > 2} {
  fail [format "utilization %.1f%%, planned 46%% within 2 points" $utilization]
}

# macros: orientation, grid, inside the core, no overlap
set grid [expr {round([$tech getManufacturingGrid])}]
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is placed [$inst getOrient], only N and FN are allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name at [um $x] [um $y] is off the manufacturing grid"
  }
  lassign [box [$inst getBBox]] x1 y1 x2 y2
  if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
    fail "$name leaves the core"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare $name [$other getName]] < 0 && [overlap [box [$inst getBBox]] [box [$other getBBox]]]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Halos: no row and no cell within the halo of a macro side that faces the core. The pin side is the pin channel,
# which must keep its rows and a partial blockage instead.
set partial {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    lappend partial [box [$blockage getBBox]]
  }
}
set rows {}
foreach row [$block getRows] {
  lappend rows [box [$row getBBox]]
}
set margin [expr {round($halo * $dbu) - 1}]
foreach inst $macros {
  lassign [box [$inst getBBox]] x1 y1 x2 y2
  set pin_side [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
  set sides [dict create \
    west [list [expr {$x1 - $margin}] $y1 $x1 $y2] \
    east [list $x2 $y1 [expr {$x2 + $margin}] $y2] \
    south [list $x1 [expr {$y1 - $margin}] $x2 $y1] \
    north [list $x1 $y2 $x2 [expr {$y2 + $margin}]]]
  dict for {side band} $sides {
    lassign $band bx1 by1 bx2 by2
    if {$bx2 <= $core_x1 || $bx1 >= $core_x2 || $by2 <= $core_y1 || $by1 >= $core_y2} {
      continue
    }
    set against_macro 0
    foreach other $macros {
      if {$other ne $inst && [overlap $band [box [$other getBBox]]]} {
        set against_macro 1
      }
    }
    if {$against_macro} {
      continue
    }
    if {$side eq $pin_side} {
      set has_partial 0
      foreach region $partial {
        if {[overlap $band $region]} {
          set has_partial 1
        }
      }
      set has_rows 0
      foreach row $rows {
        if {[overlap $band $row]} {
          set has_rows 1
        }
      }
      if {!$has_partial || !$has_rows} {
        fail "pin channel of [$inst getName] lacks rows or its partial blockage"
      }
      continue
    }
    foreach row $rows {
      if {[overlap $band $row]} {
        fail "[$inst getName] has rows in its $side halo"
        break
      }
    }
    set intruders 0
    foreach cell $cells {
      if {[overlap $band [box [$cell getBBox]]]} {
        incr intruders
      }
    }
    if {$intruders} {
      fail "$intruders cells in the $side halo of [$inst getName]"
    }
  }
}

# pins: edge by port group, none north, layers M1 to M7
lassign [box $die] die_x1 die_y1 die_x2 die_y2
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layer_order} {
        fail "port $name is on $layer"
      }
      lassign [box $shape] x1 y1 x2 y2
      set edge inside
      if {$x1 <= $die_x1} {
        set edge west
      } elseif {$x2 >= $die_x2} {
        set edge east
      } elseif {$y1 <= $die_y1} {
        set edge south
      } elseif {$y2 >= $die_y2} {
        set edge north
      }
      if {[string match lde_t* $name]} {
        set wanted west
      } elseif {[string match dig_t* $name]} {
        set wanted east
      } else {
        set wanted south
      }
      if {$edge ne $wanted} {
        fail "port $name is on the $edge edge, planned $wanted"
      }
    }
  }
}

# supplies: every cell on VDD and VSS, each grid connected, nothing above M7
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $unpowered]} {
  fail "[llength $unpowered] supply pins are on no supply net, such as [lrange $unpowered 0 4]"
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    fail "no $supply net"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        dict set pin_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $pin_layers] ne "M7"} {
    fail "$supply pins are on [dict keys $pin_layers], planned M7"
  }
  if {[catch {check_power_grid -net $supply} result] || !$result} {
    fail "$supply grid is not connected: $result"
  }
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M8 M9 Pad}} {
        fail "$supply has shapes on [$layer getName]"
      }
    }
  }
}

# scan chains: trace each from its input port through buffers, every scan flop once, balanced within 5%
proc forward {net} {
  set reached {}
  set nets [list $net]
  for {set next 0} {$next < [llength $nets]} {incr next} {
    set current [lindex $nets $next]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {[is_scan_mux $inst] && [[$iterm getMTerm] getName] eq "B1"} {
        lappend reached [list flop [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]]
      }
    }
    foreach port [$current getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend reached [list port $port]
      }
    }
  }
  return $reached
}

source [file join [file dirname [info script]] .. flow netlist_trace.tcl]

set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    fail "scan chain $chain has no ports"
    continue
  }
  set length 0
  set reached [forward [$input getNet]]
  set first NULL
  set last NULL
  while {1} {
    if {[llength $reached] != 1} {
      fail "scan chain $chain forks or breaks after $length flops"
      break
    }
    lassign [lindex $reached 0] kind next
    if {$kind eq "port"} {
      if {$next ne $output} {
        fail "scan chain $chain ends at [$next getName]"
      }
      break
    }
    if {[dict get $scan_flops [$next getName]]} {
      fail "scan chain $chain reaches [$next getName] a second time"
      break
    }
    dict set scan_flops [$next getName] 1
    incr length
    if {$first eq "NULL"} {
      set first $next
    }
    set last $next
    set reached [forward [[$next findITerm QN] getNet]]
  }
  foreach end [list $first $last] {
    if {$end ne "NULL" && [clock_port $end] ne "core_clk"} {
      fail "scan chain $chain has an end off core_clk, at [$end getName]"
    }
  }
  if {$last ne "NULL" && [feeds_one_flop_alone $last]} {
    fail "scan chain $chain ends on [$last getName], whose output feeds one flop alone"
  }
  lappend lengths $length
}
# every scan mux takes scan_en on B2 and its complement on A2, through buffers and inverters
set enabled {}
set scan_enable [[$block findBTerm scan_en] getNet]
set nets [list [list $scan_enable 0]]
for {set next 0} {$next < [llength $nets]} {incr next} {
  lassign [lindex $nets $next] net inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[string match INV* $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[is_scan_mux $inst] && $pin eq [expr {$inverted ? "A2" : "B2"}]} {
      dict incr enabled [string range [$inst getName] 0 end-9]
    }
  }
}
set unenabled 0
dict for {name seen} $scan_flops {
  if {![dict exists $enabled $name] || [dict get $enabled $name] != 2} {
    incr unenabled
  }
}
if {$unenabled} {
  fail "$unenabled scan muxes lack scan_en on B2 or its complement on A2"
}
set missing 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr missing
  }
}
if {$missing} {
  fail "$missing scan flops are on no chain"
}
if {[llength $lengths] == 16} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "check_floorplan: scan chains $shortest to $longest flops"
  if {$longest == 0 || ($longest - $shortest) > 0.05 * $longest} {
    fail "scan chains range from $shortest to $longest flops, beyond 5%"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: the placed design meets the floorplan and scan targets"
