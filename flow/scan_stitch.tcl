set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

source [file join [file dirname [info script]] netlist_trace.tcl]

# The scan ports are timed on core_clk, so a chain starts and ends on a core_clk flop. It may not end on a flop whose
# output feeds one flip-flop alone (the first stage of a synchronizer or a plain delay stage), nor on one whose output
# net is already a port.
proc can_start_chain {inst} {
  return [expr {[clock_port $inst] eq "core_clk"}]
}

proc can_end_chain {inst} {
  if {[clock_port $inst] ne "core_clk"} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  return [expr {![feeds_one_flop_alone $inst]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# a tie cell and its net, once nothing reads them
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || [load_count $net]} {
    return
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan flops by place and by clock net, which is a clock gate's output for a gated flop
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set clock [[$inst findITerm CLK] getNet]
    lappend flops [list $inst {*}[center $inst] [expr {$clock eq "NULL" ? "" : [$clock getName]}]]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  error "only $total scan flops for $chain_count chains"
}

# chains in the west-to-east order of their ports
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan port $chain is missing"
  }
  set x [expr {([lindex [center $input] 0] + [lindex [center $output] 0]) / 2}]
  lappend ports [list $chain $input $output $x]
}
set ports [lsort -integer -index 3 $ports]

# Chains take strips of equal count from west to east. Each climbs the west half of its strip and comes back down
# the east half, so both of its ends lie near the south edge. Within each half the flops of one clock net follow
# each other, because links between branches of the tree see its skew and would need hold buffers.
proc by_clock {entries decreasing} {
  set groups {}
  foreach entry $entries {
    dict lappend groups [lindex $entry 3] $entry
  }
  set keyed {}
  dict for {clock members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 2]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  set direction [expr {$decreasing ? "-decreasing" : "-increasing"}]
  foreach group [lsort -integer $direction -index 0 $keyed] {
    lappend order {*}[lsort -integer $direction -index 2 [lindex $group 1]]
  }
  return $order
}

set flops [lsort -integer -index 1 $flops]
set start 0
for {set strip_index 0} {$strip_index < $chain_count} {incr strip_index} {
  lassign [lindex $ports $strip_index] chain input output
  set length [expr {$total / $chain_count + ($strip_index < $total % $chain_count)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set half [expr {$length / 2}]
  set climb [by_clock [lrange $strip 0 [expr {$half - 1}]] 0]
  set descent [by_clock [lrange $strip $half end] 1]
  set order {}
  foreach entry [concat $climb $descent] {
    lappend order [lindex $entry 0]
  }

  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {[can_end_chain [lindex $order $last]]} {
      break
    }
  }
  if {$last < 0} {
    error "chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  for {set first 0} {$first < [llength $order] - 1} {incr first} {
    if {[can_start_chain [lindex $order $first]]} {
      break
    }
  }
  if {$first == [llength $order] - 1} {
    error "chain $chain has no flop that may start it"
  }
  set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]

  # scan input, through a port buffer
  lassign [center $input] input_x input_y
  set input_net [$input getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block [$input getName]]
    $input connect $input_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $buffered
  place_near $buffer $input_x $input_y
  [scan_input [lindex $order 0]] connect $buffered

  # links
  for {set link 1} {$link < [llength $order]} {incr link} {
    set previous [output_net [lindex $order [expr {$link - 1}]]]
    [scan_input [lindex $order $link]] connect $previous
  }

  # scan output, replacing the tie-low of the RTL
  lassign [center $output] output_x output_y
  set chain_end [output_net [lindex $order end]]
  set output_net [$output getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block [$output getName]]
    $output connect $output_net
  }
  set driver [net_driver $output_net]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $chain_end
    remove_unloaded $tie_net
  } else {
    if {[load_count $output_net]} {
      $output disconnect
      set output_net [odb::dbNet_create $block "scan_out_port_$chain"]
      $output connect $output_net
    } elseif {$driver ne "NULL"} {
      odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $chain_end
    [$buffer findITerm Y] connect $output_net
    place_near $buffer $output_x $output_y
  }

  puts "scan chain $chain: $length flops, from [$input getName] to [$output getName]"
}
