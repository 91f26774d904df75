set mode $::env(VCB_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${flavor}_SS_nldm_$date.lib*]
  }
}
read_liberty $libs/fakeram_256x64.lib
read_liberty $libs/fakeram7_64x256.lib
read_db $::env(VCB_ODB)

# A get_* that matches nothing is an error here, not a warning.
set ::not_found_messages {101 143 349 351 353 354 355 356 357 359 361 363 366}
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
  if {$id in $::not_found_messages} {
    sta_error $id $message
  }
  sta_warn_only $id $message
}

# as sign-off reads them: case analysis on the test ports, ideal clocks before the tree
unset -nocomplain ::env(VCB_TEST_PORTS_FREE)
set ::clock_tree_built 0
source constraints/$mode.sdc

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift mode the registers
# behind the gates would have no clock here. Sign-off times them, and this check gives each gate output a clock of
# its own in their place.
if {$mode eq "shift"} {
  set gates 0
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    create_generated_clock -name gate_$gates -source [get_ports core_clk] -divide_by 1 $output
    incr gates
  }
  puts "check_constraints: shift: $gates clock gates clocked in place of sign-off"
}

# Unclocked registers, unconstrained endpoints, loops and generated clocks. The multiple-clock check is left out,
# because OpenSTA traces clocks through the test clock mux in spite of the case analysis on its select.
set problems 0
foreach error [sta::check_timing_cmd 0 0 0 1 1 1 1] {
  set objects [lrange $error 1 end]
  if {[llength $objects]} {
    puts "check_constraints: $mode: [lindex $error 0]"
    foreach object [lrange $objects 0 19] {
      puts "  $object"
    }
    incr problems [llength $objects]
  }
}
if {$problems} {
  puts "check_constraints: $mode fails check_setup"
  exit 1
}
puts "check_constraints: $mode is clean"
