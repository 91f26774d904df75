read_db $::env(VCB_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow netlist_trace.tcl]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# chains traced back from each scan output through buffers and inverters
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}

set chains [open $::env(VCB_CHAINS) w]
set chained 0
set broken 0
for {set chain 0} {$chain < 16} {incr chain} {
  set input "scan_in\[$chain\]"
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set reached 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $input] >= 0} {
      set reached 1
      break
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "QN"} {
      incr length
      incr inversions
      set net [[scan_input $inst] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$reached} {
    puts $chains "$chain $length [expr {$inversions % 2}]"
    incr chained $length
  } else {
    puts "scan_netlist: chain $chain broken after $length flops from its output"
    puts $chains "$chain 0 0"
    incr broken
  }
}
close $chains
puts "scan_netlist: $chained of $scan_flops scan flops on the chains"

# physical-only cells have no function to simulate
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(VCB_NETLIST)

if {$broken || $chained != $scan_flops} {
  exit 1
}
