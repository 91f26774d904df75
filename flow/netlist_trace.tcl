# netlist tracing shared by the scan stitcher and the floorplan check

# scan flops: DFFHQN cells, each behind the AO22 scan mux named after it
proc scan_mux {flop} {
  return [[ord::get_db_block] findInst "[$flop getName]_scan_mux"]
}

proc is_scan_flop {inst} {
  return [expr {[string match DFFHQN* [[$inst getMaster] getName]] && [scan_mux $inst] ne "NULL"}]
}

proc scan_input {flop} {
  return [[scan_mux $flop] findITerm B1]
}

proc is_scan_mux {inst} {
  return [string match *_scan_mux [$inst getName]]
}

# the flop whose data a pin is: the flop's own D, or the functional input of its scan mux
proc data_flop {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "D" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return $inst
  }
  if {$pin eq "A1" && [is_scan_mux $inst]} {
    return [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]
  }
  return NULL
}

# the clock port behind a flop, through its clock gate, or empty behind the test clock mux
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The loads of a net that the block's function reads: the scan muxes' scan and enable inputs and the buffers that
# drive a scan-out port are left out.
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_mux $inst] && $pin ne "A1"} {
      continue
    }
    if {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getBTerms]] && [string match scan_out* [[lindex [$out getBTerms] 0] getName]]} {
        continue
      }
    }
    lappend loads $iterm
  }
  return $loads
}

# A flop whose output feeds one flop's data alone, directly or through one inverter or buffer: the first stage of a
# synchronizer or a plain delay stage. The flops have only QN, so a synchronizer's first stage reaches its second
# through an inverter. No scan chain may end on such a flop.
proc feeds_one_flop_alone {inst} {
  set out [$inst findITerm QN]
  if {$out eq "NULL"} {
    set out [$inst findITerm Q]
  }
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return 0
  }
  set loads [functional_loads [$out getNet]]
  for {set step 0} {$step < 2 && [llength $loads] == 1} {incr step} {
    set load [lindex $loads 0]
    if {[data_flop $load] ne "NULL"} {
      return 1
    }
    set cell [$load getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return 0
    }
    if {![regexp {^(INV|BUF)} $master]} {
      return 0
    }
    set next [[$cell findITerm Y] getNet]
    if {$next eq "NULL" || [llength [$next getBTerms]]} {
      return 0
    }
    set loads [functional_loads $next]
  }
  return 0
}
