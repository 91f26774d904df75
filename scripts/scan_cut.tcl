read_db $::env(VCB_ODB)
set block [ord::get_db_block]
set chain $::env(VCB_CUT_CHAIN)
source [file join [file dirname [info script]] .. flow netlist_trace.tcl]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc previous_flop {net} {
  set inst [driver $net]
  while {$inst ne "NULL" && ![is_scan_flop $inst]} {
    set inst [driver [[$inst findITerm A] getNet]]
  }
  return $inst
}

# walk halfway up the chain from its output, then let one flop take the scan input of the flop before it
set flop [previous_flop [[$block findBTerm "scan_out\[$chain\]"] getNet]]
for {set step 0} {$step < 300} {incr step} {
  set flop [previous_flop [[scan_input $flop] getNet]]
}
set skipped [previous_flop [[scan_input $flop] getNet]]
set bypass [[scan_input $skipped] getNet]
[scan_input $flop] disconnect
[scan_input $flop] connect $bypass
puts "scan_cut: chain $chain, [$flop getName] now bypasses [$skipped getName]"

set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(VCB_NETLIST)
