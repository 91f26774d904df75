# Clock-net fixes after the tree is built, used by the clock-tree hook.
#
# Run r03 showed two kinds of slow clock edges (sign-off 'clocks', slew at TT):
# - An SRAM's clock pin hung on a tree net loads it with the macro's pin and a long wire to the macro's west edge.
#   The clock gates on such nets saw up to 144 ps of slew at SS, which also delays the registers behind them.
# - A register that the tree builder left on an inner tree net, far from its driver (u_tree_stage/u_pending/
#   read_done, 94 um away, 108 ps at TT).
# Each gets a clock buffer of its own.

set ::vcb_clock_buffer BUFx12_ASAP7_75t_L

proc vcb_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc vcb_iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a buffer of the clock-buffer cell that takes the load pin off its net, placed at x y (dbu)
proc vcb_buffer_pin {iterm x y name} {
  # connections made through odb since the last estimate leave the estimator inconsistent (EST-0104)
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set made [insert_buffer -buffer_cell $::vcb_clock_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name "${name}_net"]
  # the buffer takes the hierarchical prefix of the pin's instance, which get_full_name gives without the
  # escaped brackets that the database keeps (g_engine\[0\])
  set full_name [get_full_name $made]
  set buffer [$block findInst $full_name]
  if {$buffer eq "NULL"} {
    set buffer [$block findInst [string map {\[ \\\[ \] \\\]} $full_name]]
  }
  if {$buffer eq "NULL"} {
    error "insert_buffer made no $name"
  }
  return $buffer
}

# SRAM clocks: each SRAM keeps the arrival of the tree net that it was given, through a buffer of its own that
# hangs on that net's parent and stands at the macro's clock pin. Where the net has no buffer above it, the new
# buffer hangs on the net itself.
proc vcb_buffer_sram_clocks {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no clock net"
    }
    lassign [vcb_iterm_center $clock_pin] x y
    # the macro's pins are on one vertical edge, which faces the logic: the buffer stands 2 um out from it
    set box [$inst getBBox]
    set out [expr {2 * [$block getDbUnitsPerMicron]}]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - $out}]
    } else {
      set x [expr {[$box xMax] + $out}]
    }
    set buffer [vcb_buffer_pin $clock_pin $x $y "vcb_sram_clkbuf_$count"]
    set driver [vcb_driver_iterm $net]
    if {$driver ne "NULL"} {
      set upper [$driver getInst]
      if {[string match BUF* [[$upper getMaster] getName]]} {
        set parent [[$upper findITerm A] getNet]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $parent
        puts "[$inst getName] clock: buffer $count on [$parent getName], the parent of [$net getName]"
        incr count
        continue
      }
    }
    puts "[$inst getName] clock: buffer $count on [$net getName]"
    incr count
  }
  return $count
}

# A register whose clock net is an inner tree net (no other register on it) and whose driver is more than
# max_um away gets a buffer of its own beside it, so that its clock pin sees the edge of a near driver. The long
# wire then ends on a buffer input, as the tree's other branches do.
proc vcb_buffer_lone_clock_sinks {max_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [vcb_driver_iterm $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # the tree's dummy loads (clkload inverters) and clock gates are no registers: in run r07 a dummy load beside
    # u_tree_stage/u_pending/read_done hid it, 113 um from its driver (85 ps of slew at TT)
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers != 1} {
      continue
    }
    lassign [vcb_iterm_center $driver] dx dy
    lassign [vcb_iterm_center $clock_pin] px py
    set distance [expr {double(abs($dx - $px) + abs($dy - $py)) / $dbu}]
    if {$distance <= $max_um} {
      continue
    }
    vcb_buffer_pin $clock_pin $px $py "vcb_clkbuf_lone_$count"
    puts [format "[$inst getName]: lone register on [$net getName], %.1f um from its driver, buffered" $distance]
    incr count
  }
  return $count
}

# Port registers: the flops that a port reaches through logic, or that reach a port, as the sign-off's port-skew
# item counts them (394 on core_clk in run r03, the same count). The scan stitcher may end chains on flops behind a
# clock gate, whose branch arrives late; in run r03 five such chain ends stood 59 to 61 ps after the mean at SS,
# against 5% of the period.
proc vcb_is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc vcb_port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(core_clk|ring_clk|core_rst_n|ring_rst_n|test_mode|scan_en)$} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list $net]
    set seen {}
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[vcb_is_flop $inst]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
              dict set registers [$inst getName] $inst
            }
            continue
          }
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          foreach other [$inst getITerms] {
            if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $registers]
}

# clock arrival (latest, over the loaded corners) of each port register, by clock
proc vcb_port_arrivals {} {
  set arrivals {}
  foreach inst [vcb_port_registers] {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {![llength $pin]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    dict lappend arrivals [get_name $clocks] [list $inst [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

# Late port registers come earlier by one buffer level. Where most registers of a leaf net are late port registers
# (a whole group, such as the digest port's control registers, 46 ps after the mean in one trial), the leaf's buffer
# moves from its parent net to the parent's parent, so the group keeps its own driver and edge. A lone late register
# (a scan-chain end behind a clock gate) gets a clock buffer of its own beside it, fed from the parent's parent.
# Run r05 had moved such registers bare onto the parent net, and after routing their clock pins sat at the end of
# long wires (137 ps of slew at TT, limit 60). Both moves need clock buffers, not gates, on the two levels they
# skip, so that no register leaves its gate. One round: the bound is set above the spread of whole groups that
# stay in place.
proc vcb_is_clock_buffer {iterm} {
  return [expr {$iterm ne "NULL" && [string match BUF* [[[$iterm getInst] getMaster] getName]]}]
}

proc vcb_leaf_registers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [vcb_is_flop [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}

set ::vcb_port_buffers 0

proc vcb_pull_port_registers {share_pct} {
  estimate_parasitics -placement
  set moved 0
  dict for {clock entries} [vcb_port_arrivals] {
    set period [get_property [get_clocks $clock] period]
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $entries]}]
    set bound [expr {$mean + $share_pct / 100.0 * $period}]
    # late registers by leaf net
    set late {}
    foreach entry $entries {
      lassign $entry inst arrival
      if {$arrival > $bound} {
        dict lappend late [[[$inst findITerm CLK] getNet] getName] [list $inst $arrival]
      }
    }
    set block [ord::get_db_block]
    dict for {leaf_name members} $late {
      set leaf [$block findNet $leaf_name]
      set driver [vcb_driver_iterm $leaf]
      if {![vcb_is_clock_buffer $driver]} {
        puts "$leaf_name: [llength $members] late port registers on $clock, left: no clock buffer drives the net"
        continue
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      set parent_driver [vcb_driver_iterm $parent]
      if {![vcb_is_clock_buffer $parent_driver]} {
        puts "$leaf_name: [llength $members] late port registers on $clock, left: a clock gate drives its parent"
        continue
      }
      set grandparent [[[$parent_driver getInst] findITerm A] getNet]
      if {2 * [llength $members] > [vcb_leaf_registers $leaf]} {
        if {![vcb_is_clock_buffer [vcb_driver_iterm $grandparent]]} {
          puts "$leaf_name: [llength $members] late port registers on $clock, left: no clock buffer two levels up"
          continue
        }
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $grandparent
        puts [format "%s: %d late port registers on %s (latest %.1f ps, mean %.1f), its buffer moved from %s to %s" \
          $leaf_name [llength $members] $clock [tcl::mathfunc::max {*}[lmap m $members {lindex $m 1}]] $mean \
          [$parent getName] [$grandparent getName]]
        incr moved [llength $members]
      } else {
        foreach member $members {
          lassign $member inst arrival
          set clock_pin [$inst findITerm CLK]
          lassign [vcb_iterm_center $clock_pin] x y
          set buffer [vcb_buffer_pin $clock_pin $x $y "vcb_clkbuf_port_$::vcb_port_buffers"]
          incr ::vcb_port_buffers
          set input [$buffer findITerm A]
          $input disconnect
          $input connect $grandparent
          puts [format "[$inst getName]: %.1f ps on $clock, mean %.1f, moved from $leaf_name to a buffer of its own on %s" \
            $arrival $mean [$grandparent getName]]
          incr moved
        }
      }
    }
  }
  estimate_parasitics -placement
  return $moved
}
