# Writes VCB_DUMP for scripts/placement_picture.py, one line an object, with centres and sizes in um. A
# macro_pins line is the box around a macro's signal pins, which marks the macro's pin edge.
source [file join [file dirname [info script]] module_of.tcl]

read_db $::env(VCB_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc write_line {out kind name corners group {layer -}} {
  lassign $corners x_min y_min x_max y_max
  set dbu $::dbu
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%s" $kind $name \
    [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}] \
    [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}] $group $layer]
}

set out [open $::env(VCB_DUMP) w]
puts $out "kind\tname\tx\ty\twidth\theight\tgroup\tlayer"
write_line $out die vcb [corners [$block getDieArea]] -
write_line $out core vcb [corners [$block getCoreArea]] -

# macros and their pin edges
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  write_line $out macro [$inst getName] [corners [$inst getBBox]] [$master getName]
  incr macros
  set pin_box {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [corners [$iterm getBBox]] x_low y_low x_high y_high
    if {$pin_box eq {}} {
      set pin_box [list $x_low $y_low $x_high $y_high]
    } else {
      lassign $pin_box x_min y_min x_max y_max
      set pin_box [list [expr {min($x_min, $x_low)}] [expr {min($y_min, $y_low)}] [expr {max($x_max, $x_high)}] \
        [expr {max($y_max, $y_high)}]]
    }
  }
  if {$pin_box ne {}} {
    write_line $out macro_pins [$inst getName] $pin_box [$master getName]
  }
}

# standard cells by module
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
    continue
  }
  write_line $out cell [$inst getName] [corners [$inst getBBox]] [module_of [$inst getName]]
  incr cells
}

# block pins by name and direction
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match *_clk $name]} {
    set group clock
  } elseif {[string match scan_* $name] || $name eq "test_mode"} {
    set group scan
  } else {
    set group [string tolower [$bterm getIoType]]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      write_line $out pin $name [corners $box] $group [[$box getTechLayer] getName]
      incr pins
    }
  }
}
close $out

puts "placement_dump: $cells cells, $macros macros, $pins pin shapes written to $::env(VCB_DUMP)"
if {!$cells} {
  puts "placement_dump: FAIL, $::env(VCB_ODB) holds no placed standard cell"
  exit 1
}
