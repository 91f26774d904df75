# Timing and clock ECO on the routed database, as a stage of its own.
#
# Reads the final database of the base flow and its extracted parasitics (one SPEF, read for each corner), repairs
# setup and hold with small margins, legalizes only the new and resized cells, reroutes the nets whose pins changed
# and fills again. Writes 6_1_fill.odb of the eco variant, from which the flow's final report and GDS steps run.
# Run through the flow's 'run' target, so that the platform's settings are loaded (see flow/flow.mk, 'eco').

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
# own sessions leave them free, which times the scan-enable nets as data and made the first ECO buffer them.
unset -nocomplain ::env(VCB_TEST_PORTS_FREE)
set ::clock_tree_built 1
source $::env(VCB_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $from/6_final.spef
}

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

# slew and capacitance first (a 108-pin net in an engine read 321 ps against Liberty's 320 in the sign-off of r05)
repair_design -slew_margin 3 -cap_margin 3 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -setup_margin 0 -hold_margin 6 -verbose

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
# A pin that the router still finds without an access point (DRT-1231, named in the log) has its cell's nets
# routed again, and the router runs once more; at most three rounds.
proc eco_pins_without_access {log} {
  set pins {}
  if {[file exists $log]} {
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $stream
  }
  return [lsort -unique $pins]
}

set log $::env(VCB_ECO_LOG)
set handled {}
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  set pins {}
  foreach pin [eco_pins_without_access $log] {
    if {$pin ni $handled} {
      lappend pins $pin
    }
  }
  if {$round >= 3 || ![llength $pins]} {
    error "eco: detailed route failed in round $round: $message"
  }
  foreach pin $pins {
    lappend handled $pin
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    puts "eco: round $round, $pin has no access point; [eco_destroy_wires_of $inst] nets of [$inst getName] routed again"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# timing on the new wires, with placement estimates where the extraction is older than the edit
estimate_parasitics -global_routing
eco_report "after repair and route, global-route estimates"

orfs_write_db $results/6_1_fill.odb
puts "eco: done"
