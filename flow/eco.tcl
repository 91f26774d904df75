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
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: $added cells added, $resized resized, $touched nets to route again"

global_route -end_incremental
global_connect

# the routing layers are the database's, set at the floorplan
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# timing on the new wires, with placement estimates where the extraction is older than the edit
estimate_parasitics -global_routing
eco_report "after repair and route, global-route estimates"

orfs_write_db $results/6_1_fill.odb
puts "eco: done"
