set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(VCB_FLOW)/netlist_trace.tcl

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# SRAM registers at the pins
# A flop that takes an SRAM's read data (with its scan mux), or drives an input of that SRAM alone (directly or
# through one inverter), is moved into the pin channel in line with its pin, with its inverter. Global placement
# leaves many of them halfway to their other end.
proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && ![llength [$net getBTerms]]} {
    return [lindex $loads 0]
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set pin_offset [expr {round(1.5 * $dbu)}]
set moved 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set facing_west [expr {[$sram getOrient] eq "R0"}]
  foreach pin [$sram getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getName] eq "clk"} {
      continue
    }
    set cells {}
    if {[$pin isOutputSignal]} {
      set load [only_load $net]
      if {$load ne "NULL" && [data_flop $load] ne "NULL"} {
        set cells [list [$load getInst]]
        if {[$load getInst] ne [data_flop $load]} {
          lappend cells [data_flop $load]
        }
      }
    } elseif {[only_load $net] eq $pin} {
      set driver [net_driver $net]
      if {$driver ne "NULL" && [is_flop $driver]} {
        set cells [list $driver]
      } elseif {$driver ne "NULL" && [string match INV* [[$driver getMaster] getName]]} {
        set inverted [[$driver findITerm A] getNet]
        set flop [net_driver $inverted]
        if {$flop ne "NULL" && [is_flop $flop] && [only_load $inverted] ne "NULL"} {
          set cells [list $driver $flop]
        }
      }
    }
    set box [$pin getBBox]
    set x [expr {$facing_west ? [$box xMin] - $pin_offset : [$box xMax] + $pin_offset}]
    foreach cell $cells {
      set width [[$cell getMaster] getWidth]
      if {$facing_west} {
        set x [expr {$x - $width}]
      }
      $cell setLocation $x [$box yMin]
      $cell setPlacementStatus PLACED
      if {!$facing_west} {
        set x [expr {$x + $width}]
      }
      incr moved
    }
  }
}
puts "Moved $moved SRAM registers and inverters to their pins"

# pin channels open for legalization
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

source $::env(VCB_FLOW)/scan_stitch.tcl
