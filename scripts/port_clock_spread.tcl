# Clock arrivals of the port registers of a routed database, as the ECO stage reads them: the flow's final database
# and its extraction at both corners, in the functional mode. Run through the flow's 'run' target, with
# RUN_SCRIPT set to this file and WORK_HOME to the run's flow folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
unset -nocomplain ::env(VCB_TEST_PORTS_FREE)
set ::clock_tree_built 1
source $::env(VCB_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(VCB_FLOW)/clock_fix.tcl

dict for {clock entries} [vcb_port_arrivals] {
  set period [get_property [get_clocks $clock] period]
  set arrivals [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "port_clock_spread: %s %d registers, mean %.1f ps, earliest %.1f, latest %.1f, early bound at 4%% %.1f" \
    $clock [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {$mean - 0.04 * $period}]]
}
