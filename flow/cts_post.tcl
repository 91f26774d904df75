set block [ord::get_db_block]
source $::env(VCB_FLOW)/netlist_trace.tcl

# the nets of a clock root and of the buffers below it, down to the clock gates
proc tree_nets {root} {
  set nets [list $root]
  for {set next 0} {$next < [llength $nets]} {incr next} {
    foreach iterm [[lindex $nets $next] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The tree net that clocks a register: the input of its clock gate where it is gated, else its own leaf net.
proc launch_tree_net {flop} {
  set leaf [[$flop findITerm CLK] getNet]
  set net $leaf
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver findITerm CLK] getNet]
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $leaf
}

# the register that launches an SRAM input, through at most a few buffers and inverters
proc launching_flop {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# SRAM clocks
# Each SRAM is clocked from the tree net that most of its input registers are clocked from, at the input of their
# clock gate where they are gated. The inputs then launch no earlier than the SRAM captures, which leaves only its
# own 50 ps of hold to the repair. An SRAM whose inputs all pass logic first follows its read-data registers.
foreach entry $::vcb_sram_clocks {
  lassign $entry sram root
  set tree [tree_nets $root]
  set votes {}
  set read_votes {}
  foreach pin [$sram getITerms] {
    if {[[$pin getMTerm] getName] eq "clk" || [$pin getNet] eq "NULL"} {
      continue
    }
    if {[$pin isInputSignal]} {
      set flops [launching_flop $pin]
    } else {
      set flops {}
      foreach iterm [[$pin getNet] getITerms] {
        if {[data_flop $iterm] ne "NULL"} {
          lappend flops [data_flop $iterm]
        }
      }
    }
    foreach flop $flops {
      if {$flop eq "NULL"} {
        continue
      }
      set net [launch_tree_net $flop]
      if {$net ne "NULL" && $net in $tree} {
        if {[$pin isInputSignal]} {
          dict incr votes [$net getName]
        } else {
          dict incr read_votes [$net getName]
        }
      }
    }
  }
  if {![dict size $votes]} {
    set votes $read_votes
  }
  if {![dict size $votes]} {
    error "no register next to [$sram getName] shares its clock tree"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  [$sram findITerm clk] connect [$block findNet $best]
  puts "[$sram getName] clocked from $best, the tree net of [dict get $votes $best] of its registers"
}

# clock buffers of their own for the SRAMs' clock pins and for lone registers far from their driver
source $::env(VCB_FLOW)/clock_fix.tcl
vcb_buffer_sram_clocks
vcb_buffer_lone_clock_sinks 20

# port budgets against the built tree; the odd late port register moves up a level; then repair
set ::clock_tree_built 1
source $::env(VCB_SDC)
vcb_pull_port_registers 3.75
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
