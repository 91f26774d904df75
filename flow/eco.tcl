# Timing and electrical ECO on the routed database, as a stage of its own.
#
# Reads the final database of the base flow and its extracted parasitics (one SPEF, read for each corner), splits the
# loads of each net whose routed slew comes near the limit, repairs setup and hold only where they fail, legalizes only
# the new and resized cells, reroutes the nets whose pins changed (and, where the router names a pin without access,
# that pin's net) and fills again. Writes 6_1_fill.odb of the eco variant, from which the flow's final report and GDS
# steps run. Run through the flow's 'run' target, so that the platform's settings are loaded (see flow/flow.mk, 'eco').

source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(VCB_ECO_FROM)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set ::env(RESULTS_DIR) $from
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $results
set block [ord::get_db_block]

# The repair works in the functional mode that the sign-off times, with scan_en and test_mode held at 0: the flow's
# own sessions leave them free, which times the scan-enable nets as data and made the first ECO buffer them. A scan
# mux's scan input is timed only with scan_en at 1, and OpenROAD's timer passes no edge through a clock gate whose
# test enable is held at 1, so its registers go untimed in the shift mode's SDC. The shift pass (VCB_ECO_MODE=shift)
# therefore leaves both ports free as the flow does and mends only hold misses at scan inputs (run r16: scan_in[14]
# 0.97 ps short of hold at SS in the sign-off, -4.9 ps in such a session, after both functional passes).
set functional [expr {![info exists ::env(VCB_ECO_MODE)] || $::env(VCB_ECO_MODE) ne "shift"}]
if {$functional} {
  unset -nocomplain ::env(VCB_TEST_PORTS_FREE)
} else {
  set ::env(VCB_TEST_PORTS_FREE) 1
}
# the SDC picks each port budget's reference register by its clock arrival when it is read, so the parasitics come
# first: read before them, on run r17's second pass it picked a register whose routed arrival was 22 ps earlier, and
# dig_tready's path to the digest port's clock gate read +22.4 ps where it has +0.5 ps
foreach corner {slow fast} {
  read_spef -corner $corner $from/6_final.spef
}
set ::clock_tree_built 1
source $::env(VCB_SDC)
set_propagated_clock [all_clocks]

proc eco_report {tag} {
  puts "eco: $tag"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# every net's pins, with each cell's master and place, to find the nets that the repair touches
proc net_signatures {} {
  set block [ord::get_db_block]
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port/[$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

eco_report "start, extracted parasitics"
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay min -digits 1

set before [net_signatures]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the cells that the flow keeps out (the platform's list and the project's, from the command line)
set_dont_use $::env(DONT_USE_CELLS)

# fillers leave no room for new cells
remove_fillers
global_route -start_incremental

# Slew at the loads of a routed net. The flow's repair estimates each wire from placement, which read one 108-pin net of
# an engine more than 20% below its routed extraction: 107 ps of wire delay between its driver (44 ps of slew) and its
# far loads (322 ps at FF against Liberty's 320 in run r08). Upsizing its driver does not mend that (a BUFx24 still
# gave 308 ps), so every net whose loads come within VCB_ECO_SLEW_MARGIN percent of the limit at any corner, with the
# routed parasitics, has its loads split by place into groups of at most VCB_ECO_MAX_LOADS; the group nearest the
# driver stays, and each other group gets a buffer of its own at its centre, driven from the net.
set slew_margin [expr {[info exists ::env(VCB_ECO_SLEW_MARGIN)] ? $::env(VCB_ECO_SLEW_MARGIN) : 5}]
set max_loads [expr {[info exists ::env(VCB_ECO_MAX_LOADS)] ? $::env(VCB_ECO_MAX_LOADS) : 36}]
set slew_limit_ps 320.0
set slew_target [expr {$slew_limit_ps * (100.0 - $slew_margin) / 100.0}]

# the pins over the target, from the timer's own slew check with the limit set to the target (the tighter of the SDC
# and Liberty limits counts)
proc eco_slew_pins {target reports} {
  set_max_transition $target [current_design]
  set file $reports/eco_slew_check.rpt
  report_check_types -max_slew -violators -max_count 100000 -digits 1 > $file
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin slew]} {
      lappend pins $pin $slew
    }
  }
  close $stream
  return $pins
}

# groups of loads {iterm x y} by recursive bisection along the longer side
proc eco_bisect {loads parts} {
  if {$parts <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set first [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $parts)}]
  return [concat [eco_bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [eco_bisect [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# a pin by its full name, as the timer names it or as the database does (which escapes the hierarchy's brackets)
proc eco_find_iterm {block pin} {
  set found [get_pins -quiet $pin]
  if {[llength $found] == 1} {
    return [sta::sta_to_db_pin $found]
  }
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
}

proc eco_ps {value} {
  return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}

proc eco_iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set slew_pins [expr {$functional ? [eco_slew_pins $slew_target $reports] : {}}]
set slew_nets {}
foreach {pin slew} $slew_pins {
  set iterm [eco_find_iterm $block $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: slew check names $pin, which has no net in the database"
  }
  set name [[$iterm getNet] getName]
  if {![dict exists $slew_nets $name] || [dict get $slew_nets $name] < $slew} {
    dict set slew_nets $name $slew
  }
}
puts "eco: [expr {[llength $slew_pins] / 2}] pins on [dict size $slew_nets] nets above $slew_target ps of slew"

set dbu [$block getDbUnitsPerMicron]
set split_reach 10.0
set split_count 0
dict for {name slew} $slew_nets {
  set net [$block findNet $name]
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[eco_iterm_xy $iterm]]
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    error "eco: net $name over the slew target has no cell driver or has a port; no split is defined for it"
  }
  set parts [expr {max(2, int(ceil(double([llength $loads]) / $max_loads)))}]
  set groups [eco_bisect $loads $parts]
  lassign [eco_iterm_xy $driver] dx dy
  # the group nearest the driver stays on it
  set nearest -1
  set best Inf
  set centres {}
  foreach group $groups {
    set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
    lappend centres [list $cx $cy]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance < $best} {
      set best $distance
      set nearest [expr {[llength $centres] - 1}]
    }
  }
  set master [[$driver getInst] getMaster]
  set cell [expr {[string match BUF* [$master getName]] ? [$master getName] : "BUFx10_ASAP7_75t_L"}]
  puts "eco: net $name, [llength $loads] loads, $slew ps: $parts groups of [lmap group $groups {llength $group}]"
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    set pins [lmap load [lindex $groups $index] {
      set iterm [lindex $load 0]
      set found [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $found] != 1} {
        error "eco: the timer finds no single pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set found
    }]
    # the buffer stands on the way to its group, no further than the reach from the driver: a group far from a
    # weak driver is slow for its wire, not its loads (run r16, a DFFHQNx1 in the tile buffer 97 um from its one
    # far load read 335.8 ps, and 342.8 ps with the buffer at that load)
    lassign [lindex $centres $index] cx cy
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance > $split_reach * $dbu} {
      set share [expr {$split_reach * $dbu / $distance}]
      set cx [expr {$dx + ($cx - $dx) * $share}]
      set cy [expr {$dy + ($cy - $dy) * $share}]
    }
    incr split_count
    insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins $pins \
      -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] \
      -buffer_name eco_split_$split_count -net_name eco_split_net_$split_count
    puts "eco:   group $index, [llength $pins] loads, to eco_split_$split_count ($cell) at\
      [format {%.2f %.2f} [expr {$cx / $dbu}] [expr {$cy / $dbu}]]"
  }
}

# Register clock pins with a slow edge. The sign-off holds every register's clock pin to 60 ps of slew at TT. The tree
# step gives a lone register far from its driver a buffer of its own, but two far registers on one inner tree net pass
# that rule: in run r13's base route u_tree_stage/u_pending/read_done and g_engine[1].u_engine/g_lane[1].lane_ab hung
# on clknet_2_3_0_core_clk_regs, 119 and 105 um from its driver, and read 116 ps at TT (128.5 and 114.1 ps at the
# slow corner here; no other register above 50 ps). Each register whose clock pin reads more than VCB_ECO_CLOCK_SLEW
# ps at the slow corner with the routed parasitics gets a BUFx12 of its own, so that the long wire ends on a buffer
# input as the tree's other branches do. A buffer beside the register delayed its edge by the buffer's own delay at a
# slow input edge: 44 ps at SS for lane_ab in run r13's third ECO, whose launch had 28.3 ps of setup, so setup went to
# -6 ps; moving it onto the nearest leaf net (18 um away) gave the same late edge (-8 ps in the ECO session). So the
# BUFx12 stands halfway along the wire, between the net's driver and the register. That was meant to give each half a
# quarter of the wire's delay, but in the fourth ECO of run r13 the buffer took 46.9 ps driving the second half
# (11.6 fF) from a 94.6 ps edge, lane_ab's edge came at 447 ps and the sign-off read -14.1 ps of setup on its
# launch. The step mends the clock-pin slew but costs a register whose paths relied on its early edge; the setup
# step below sees that cost only in the stage's second pass, once the new clock nets are routed and extracted.
source $::env(VCB_FLOW)/clock_fix.tcl
set clock_slew_bound [expr {[info exists ::env(VCB_ECO_CLOCK_SLEW)] ? $::env(VCB_ECO_CLOCK_SLEW) : 60}]
set sink_buffers 0
foreach inst [expr {$functional ? [$block getInsts] : {}}] {
  if {![vcb_is_flop $inst]} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {![llength $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_bound} {
    continue
  }
  set launch [get_property [get_pins "[$inst getName]/QN"] slack_max]
  set clock_iterm [$inst findITerm CLK]
  lassign [eco_iterm_xy $clock_iterm] x y
  set driver [vcb_driver_iterm [$clock_iterm getNet]]
  if {$driver ne "NULL"} {
    lassign [eco_iterm_xy $driver] dx dy
    set x [expr {($x + $dx) / 2}]
    set y [expr {($y + $dy) / 2}]
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pin -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name eco_clock_sink_$sink_buffers -net_name eco_clock_sink_net_$sink_buffers
  incr sink_buffers
  puts [format "eco: %s: clock pin at %.1f ps of slew, a BUFx12 of its own halfway from its driver (setup slack from it %s ps before)" \
    [$inst getName] $slew [eco_ps $launch]]
}
puts "eco: $sink_buffers registers with a slow clock edge buffered"

# Early port registers. The sign-off holds the clock of every port register within 5% of the period of their mean
# arrival. A scan-chain end behind a clock gate can come early (g_engine[2].u_engine/message[129], the first flop of
# chain 4, 58 ps before the mean at SS in run r12), so each port register more than VCB_ECO_SKEW_SHARE percent of the
# period before the mean gets clock buffers of its own at its clock pin, one for each 15 ps that it is short. The
# later edge costs the hold of the register's inputs. In run r12 the hold repair below did not see that (scan_in[4],
# 13.8 ps short at sign-off): the new clock nets have no parasitics until they are routed, and a mode that holds
# scan_en (the functional one here) hides the scan path behind a separate scan mux. So each data input of a delayed
# register (every input pin but the clock and the scan enable) gets as many BUFx2 of its own as its clock pin: the
# same cell on both sides moves the data and the edge alike at every corner, so the hold and setup of the paths into
# the register stay as the route had them in every mode. Paths out of the register lose the shift in setup, which the
# setup step below sees in the stage's second pass. This step has not been judged on a routed layout: r13 had no
# early port register, and on r12's route it ran in a session that stopped before routing.
set skew_share [expr {[info exists ::env(VCB_ECO_SKEW_SHARE)] ? $::env(VCB_ECO_SKEW_SHARE) : 4}]
set skew_buffers 0
dict for {clock entries} [expr {$functional ? [vcb_port_arrivals] : {}}] {
  set period [get_property [get_clocks $clock] period]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  set bound [expr {$mean - $skew_share / 100.0 * $period}]
  puts [format "eco: %d port registers on %s, mean clock arrival %.1f ps, early bound %.1f ps" \
    [llength $entries] $clock $mean $bound]
  foreach entry $entries {
    lassign $entry inst arrival
    if {$arrival >= $bound} {
      continue
    }
    set count [expr {int(ceil(($bound - $arrival) / 15.0))}]
    set data_pins {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $name ni {CLK SE} && [$iterm getNet] ne "NULL"} {
        lappend data_pins $name
      }
    }
    set before {}
    foreach name $data_pins {
      dict set before $name [get_property [get_pins "[$inst getName]/$name"] slack_min]
    }
    lassign [eco_iterm_xy [$inst findITerm CLK]] x y
    foreach name [linsert $data_pins 0 CLK] {
      set pin [get_pins "[$inst getName]/$name"]
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
          -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
          -buffer_name eco_skew_$skew_buffers -net_name eco_skew_net_$skew_buffers
        incr skew_buffers
      }
    }
    # after the insertion the new nets carry no parasitics until they are routed: the figure after is an estimate
    foreach name $data_pins {
      puts [format "eco:   %s/%s: %d buffers of its own, hold slack %s ps before the step, %s after (unrouted)" \
        [$inst getName] $name $count [eco_ps [dict get $before $name]] \
        [eco_ps [get_property [get_pins "[$inst getName]/$name"] slack_min]]]
    }
    puts [format "eco: %s at %.1f ps on %s, %d clock buffers of its own, as many on each of %d data inputs" \
      [$inst getName] $arrival $clock $count [llength $data_pins]]
  }
}

# Setup, only where the parasitics show a miss: the base layout meets it, and each repair here is more cells for the
# router to fit among the fixed wires. The nets that the steps above change carry no parasitics until they are routed,
# so a miss that a new clock buffer causes shows only when the stage runs again on its own routed and extracted output
# (the second pass, flow/flow.mk): in run r13's fourth round the halfway BUFx12 made lane_ab's edge 50 ps later and
# the sign-off read -14.1 ps on its launch paths, which this stage had judged met. On that output OpenROAD's setup
# repair stopped with an error (RSZ-0074: no tree from the global routes of lane_ab's own net, rerouted by the first
# pass), and its moves judge the nets they change by estimates. So each endpoint that misses setup has the buffer or
# inverter with the slowest output edge on its worst path sized up, keeping kind and threshold flavour: the smallest
# cell that brings the endpoint to VCB_ECO_SETUP_TARGET ps (5), else the one that gives it the most. The driven net
# keeps its routed parasitics, so the figure is the route's. On r13's fourth round every miss ran through one BUFx5
# (place4533, 59 loads, 51 fF, 108 ps of slew at SS): as a BUFx8 the worst path read -4.1 ps, as a BUFx12f +8.8 ps.
set setup_target [expr {[info exists ::env(VCB_ECO_SETUP_TARGET)] ? $::env(VCB_ECO_SETUP_TARGET) : 5}]

# the buffers or inverters that can stand in for a master: same kind, same flavour, not kept out, ordered by width
proc eco_stronger_cells {master} {
  if {![regexp {^(BUF|INV)x\d+f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind flavour]} {
    return {}
  }
  set cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${kind}x\\d+f?_ASAP7_75t_${flavour}\$" $name] || [$candidate getWidth] <= [$master getWidth]} {
        continue
      }
      set kept_out 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set kept_out 1
        }
      }
      if {!$kept_out} {
        lappend cells [list $name [$candidate getWidth]]
      }
    }
  }
  return [lmap cell [lsort -integer -index 1 $cells] {lindex $cell 0}]
}

set sized 0
if {$functional && [sta::worst_slack -max] < 0} {
  set setup_pins {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[lsearch -exact $setup_pins $pin] < 0} {
      lappend setup_pins $pin
    }
  }
  puts "eco: [llength $setup_pins] endpoints miss setup"
  foreach pin $setup_pins {
    set name [get_full_name $pin]
    set slack [get_property $pin slack_max]
    if {$slack >= 0} {
      puts [format "eco: %s: setup slack %.1f ps after the sizing above" $name $slack]
      continue
    }
    # the slowest output edge of a buffer or inverter on the endpoint's worst path
    set worst_path [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    set driver ""
    set driver_slew 0
    foreach point [[$worst_path path] pins] {
      if {[get_property $point direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $point]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {![llength [eco_stronger_cells [$inst getMaster]]]} {
        continue
      }
      set point_slew [get_property $point slew_max]
      if {$point_slew > $driver_slew} {
        set driver $inst
        set sta_driver [get_cells -of_objects $point]
        set driver_slew $point_slew
      }
    }
    if {$driver eq ""} {
      puts [format "eco: %s misses setup by %.1f ps with no buffer or inverter to size on its path: left to the\
        sign-off" $name [expr {-$slack}]]
      continue
    }
    set start_master [[$driver getMaster] getName]
    set best $start_master
    set best_slack $slack
    foreach cell [eco_stronger_cells [$driver getMaster]] {
      replace_cell $sta_driver $cell
      set trial [get_property $pin slack_max]
      if {$trial > $best_slack} {
        set best $cell
        set best_slack $trial
      }
      if {$trial >= $setup_target} {
        break
      }
    }
    replace_cell $sta_driver $best
    if {$best ne $start_master} {
      incr sized
    }
    puts [format "eco: %s: setup slack %.1f ps; %s (%s, %.1f ps of slew) as %s: %.1f ps, worst hold now %s ps" \
      $name $slack [$driver getName] $start_master $driver_slew $best $best_slack [eco_ps [sta::worst_slack -min]]]
  }
}
puts "eco: $sized drivers sized up for setup"

# A setup miss that sizing leaves, at the end of a long wire from a gate: in run r17's global route the clock gate of
# the digest port's output pair (u_digest_tx/u_gate_out) missed by 18.1 ps on dig_tready, where an AO22x2 beside the
# port drove 64 um of wire to the gate's enable, which arrived with 81.6 ps of slew and so took 76.4 ps of setup. The
# flow's repair changed nothing there. Where the driver is not a buffer or inverter (those are sized above), the
# endpoint gets a BUFx12f of the driver's flavour of its own, placed at the driver, so that the buffer drives the long
# wire. With placement estimates on that database this gained 9.3 ps (a BUFx6f 10 um along the way gained 7.4 ps, and
# moving the AO22x2 to the gate lost 10.7 ps). Its effect shows only in the next pass, which reads the new wires'
# extraction.
set wire_slew [expr {[info exists ::env(VCB_ECO_WIRE_SLEW)] ? $::env(VCB_ECO_WIRE_SLEW) : 50}]
set wire_reach 30.0
set wire_count 0
set wire_pins {}
if {$functional && [sta::worst_slack -max] < 0} {
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend wire_pins [$end pin]
  }
}
foreach pin $wire_pins {
  set name [get_full_name $pin]
  set slack [get_property $pin slack_max]
  set pin_slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  if {$slack >= 0 || $pin_slew <= $wire_slew || $iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]]
      || [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [eco_iterm_xy $driver] dx dy
  lassign [eco_iterm_xy $iterm] ex ey
  set distance [expr {abs($ex - $dx) + abs($ey - $dy)}]
  if {$distance <= $wire_reach * $dbu} {
    continue
  }
  set bx [expr {$dx / double($dbu)}]
  set by [expr {$dy / double($dbu)}]
  set flavour L
  regexp {_ASAP7_75t_(R|L|SL)$} [[[$driver getInst] getMaster] getName] -> flavour
  set cell BUFx12f_ASAP7_75t_$flavour
  incr wire_count
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -location [list $bx $by] -buffer_name eco_wire_$wire_count -net_name eco_wire_net_$wire_count
  puts [format "eco: %s: setup slack %.1f ps, %.1f ps of slew, %.1f um from %s: eco_wire_%d (%s) at %.2f %.2f" \
    $name $slack $pin_slew [expr {$distance / double($dbu)}] [[$driver getInst] getName] $wire_count $cell $bx $by]
}
puts "eco: $wire_count endpoints buffered at the end of a long wire"

# Hold. OpenROAD's repair judges a new buffer's delay by wire-load models once nets have changed (EST-0027), and it
# buffers the driver's net, which other paths share. In run r13's first ECO it mended a 0.04 ps hold miss (out_valid
# from dig_tready, which the sign-off read at +7.0 ps before the ECO) with a BUFx2 on the dig_tready port net, 42 ps
# of delay that took the clock gate's enable behind the same net from positive to -21.1 ps of setup at sign-off; a
# setup margin of 50 ps on the repair placed the same buffer. So each endpoint that misses hold here gets BUFx2 cells
# at its own pin, through which only its own paths pass: one for each VCB_ECO_HOLD_STEP ps (8) that it lies below
# VCB_ECO_HOLD_TARGET ps (5), and only while the pin keeps 30 ps of setup for each buffer; an endpoint that cannot
# take them is left to the sign-off and named.
set hold_target [expr {[info exists ::env(VCB_ECO_HOLD_TARGET)] ? $::env(VCB_ECO_HOLD_TARGET) : 5}]
set hold_step [expr {[info exists ::env(VCB_ECO_HOLD_STEP)] ? $::env(VCB_ECO_HOLD_STEP) : 8}]
set hold_buffers 0
if {[sta::worst_slack -min] < 0} {
  set hold_pins {}
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[lsearch -exact $hold_pins $pin] < 0} {
      lappend hold_pins $pin
    }
  }
  foreach pin $hold_pins {
    set name [get_full_name $pin]
    # in the shift pass the buffers go on the scan input of the register's scan mux (B1), off the functional path,
    # and only where that input misses
    set load $pin
    if {!$functional} {
      set mux NULL
      if {[string first / $name] >= 0} {
        set mux [$block findInst "[[[sta::sta_to_db_pin $pin] getInst] getName]_scan_mux"]
      }
      if {$mux eq "NULL"} {
        puts [format "eco: %s misses hold by %.1f ps behind no scan mux: left to the sign-off" $name \
          [expr {-[get_property $pin slack_min]}]]
        continue
      }
      set load [get_pins "[$mux getName]/B1"]
      if {[get_property $load slack_min] >= 0} {
        puts [format "eco: %s misses hold by %.1f ps, not through its scan input: left to the sign-off" $name \
          [expr {-[get_property $pin slack_min]}]]
        continue
      }
    }
    set hold [get_property $load slack_min]
    set setup [get_property $load slack_max]
    set count [expr {max(1, int(ceil(($hold_target - $hold) / double($hold_step))))}]
    if {[string first / $name] < 0 || $setup < 30.0 * $count} {
      puts [format "eco: %s misses hold by %.1f ps, setup slack %s ps: left to the sign-off" $name [expr {-$hold}] \
        [eco_ps $setup]]
      continue
    }
    lassign [eco_iterm_xy [sta::sta_to_db_pin $load]] x y
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
      incr hold_buffers
    }
    puts [format "eco: %s: hold slack %.1f ps, setup slack %.1f ps, %d BUFx2 at %s" $name $hold $setup $count \
      [get_full_name $load]]
  }
}
puts "eco: $hold_buffers hold buffers"

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_signatures]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
# new, resized and moved cells
set added 0
set resized 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    lappend changed $inst
    continue
  }
  lassign [dict get $start_cells $name] start_master start_location
  if {$start_master ne [[$inst getMaster] getName]} {
    incr resized
    lappend changed $inst
  } elseif {$start_location ne [$inst getLocation]} {
    lappend changed $inst
  }
}
puts "eco: $added cells added, $resized resized, $touched nets to route again"

# The wires of a changed cell's neighbours are routed again as well: the router can otherwise find a neighbour's pin
# without an access point (DRT-1231) once a new cell stands beside it.
# Only local nets: a long net such as a scan-enable branch, rerouted among fixed wires, left pins without access.
proc eco_destroy_wires_of {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"
        || [llength [$net getITerms]] > 8} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {2 * $dbu}]
set reach_y [expr {round(0.3 * $dbu)}]
set neighbour_nets 0
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend neighbours [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
    [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $neighbours {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      incr neighbour_nets [eco_destroy_wires_of $inst]
      break
    }
  }
}
puts "eco: [llength $changed] cells changed or moved; $neighbour_nets more nets of their neighbours to route again"

global_route -end_incremental
global_connect

# the routing layers are the database's, set at the floorplan
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
# A pin that the router still finds without an access point (DRT-1231, named in the log) has the wires of its own net
# destroyed, whatever the net's size, and those of its cell's local nets; the router then runs again, at most four
# rounds. Destroying the local nets alone did not serve on the route of run r05, where the pin named was a scan enable.
proc eco_pins_without_access {log} {
  set pins {}
  if {![file exists $log]} {
    error "eco: no log $log to read the router's messages from"
  }
  set stream [open $log]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# a pass that changes nothing keeps the route as it is: the router run over an unchanged layout still rerouted parts
# of it (run r16's second functional pass, 31 minutes)
set log $::env(VCB_ECO_LOG)
set handled {}
set rounds [expr {$touched + $neighbour_nets + [llength $changed] > 0 ? 4 : 0}]
if {!$rounds} {
  puts "eco: nothing changed, detailed route not run"
}
for {set round 1} {$round <= $rounds} {incr round} {
  if {![catch {detailed_route {*}$route_args} message]} {
    puts "eco: detailed route done in round $round"
    break
  }
  set pins {}
  foreach pin [eco_pins_without_access $log] {
    if {$pin ni $handled} {
      lappend pins $pin
    }
  }
  if {$round >= $rounds || ![llength $pins]} {
    error "eco: detailed route failed in round $round: $message"
  }
  foreach pin $pins {
    lappend handled $pin
    set iterm [eco_find_iterm $block $pin]
    if {$iterm eq "NULL"} {
      error "eco: no pin $pin in the database"
    }
    set net [$iterm getNet]
    set own 0
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      set own 1
    }
    set inst [$iterm getInst]
    puts "eco: round $round, $pin has no access point; its net ([expr {$own ? [$net getName] : "none"}]) and\
      [eco_destroy_wires_of $inst] local nets of [$inst getName] routed again"
  }
  # their guides stay in the database from the global route above
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# timing on the new wires, with placement estimates where the extraction is older than the edit
estimate_parasitics -global_routing
eco_report "after repair and route, global-route estimates"

orfs_write_db $results/6_1_fill.odb
puts "eco: done"
