source scripts/read_corner.tcl
source scripts/interface_ports.tcl
set work $::env(VCB_WORK)

read_db $::env(VCB_ODB)
read_spef $::env(VCB_SPEF)

# OpenSTA can neither take a driving cell off a port nor replace a port delay given with a reference pin, and a
# driving cell would override the input slews set below. The constraints are therefore read without drivers and
# port delays, and the driver is put back on the clock pins only.
set input [open constraints/func.sdc]
set constraints [split [read $input] "\n"]
close $input
set copy $work/func_characterise_$corner.sdc
set output [open $copy w]
set driver {}
foreach line $constraints {
  if {[regexp {^\s*set_driving_cell\s+(.*\S)\s+\[all_inputs\]\s*$} $line -> driver]} {
    continue
  }
  if {[regexp {^\s*set_(input|output)_delay\s|at_mean_arrival} $line]} {
    continue
  }
  puts $output $line
}
close $output
if {$driver eq ""} {
  error "liberty_view: constraints/func.sdc sets no driving cell on all inputs"
}
set ::clock_tree_built 1
source $copy
read_spef $::env(VCB_SPEF)

# insertion delay from the pin, which the top-level tree allows for
set table [open $work/insertion_$corner.tsv w]
puts $table "clock\tcorner\tmean_ps"
foreach clock {core_clk ring_clk} {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    error "liberty_view: $clock has no propagated tree"
  }
  puts $table [format "%s\t%s\t%.2f" $clock $corner $mean]
  puts [format "liberty_view: %s %s mean insertion delay %.2f ps from the pin" $clock $corner $mean]
}
close $table

# ports by role
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    dict set clock_ports [get_full_name $pin] [get_name $clock]
  }
}
set data_inputs {}
set outputs {}
set other_inputs {}
foreach bit [interface_bits doc/interface.rst] {
  lassign $bit name direction clock
  if {[dict exists $clock_ports $name]} {
    continue
  }
  if {$clock eq ""} {
    if {$direction ne "in"} {
      error "liberty_view: output $name has no clock in the interface document"
    }
    lappend other_inputs $name
  } elseif {$direction eq "in"} {
    lappend data_inputs [list $name $clock]
  } else {
    lappend outputs [list $name $clock]
  }
}

# characterisation conditions: budgets of zero, no uncertainty, the port driver on the clock pins
set_clock_uncertainty 0 [all_clocks]
foreach port $data_inputs {
  lassign $port name clock
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
}
foreach port $outputs {
  lassign $port name clock
  set_output_delay 0 -clock [get_clocks $clock] [get_ports $name]
}
set_driving_cell {*}$driver [get_ports [dict keys $clock_ports]]

proc port_vertex {name} {
  return [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# earliest or latest arrival of a data edge at a port, launched by the given clock
proc data_arrival {name rf side clock} {
  set found ""
  set paths [[port_vertex $name] path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[string match "*(clock *" $tag] || ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ } $tag -> launch]} {
      continue
    }
    if {$launch ne $clock} {
      continue
    }
    set time [ps [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# OpenSTA puts the delay of a port's driving cell on the wire to its loads, so the clock reaches the pin at the
# arrival of the loads that the pin drives.
proc clock_pin_arrival {clock side} {
  set port [lindex [[get_clocks $clock] sources] 0]
  set found ""
  foreach pin [sta::net_load_pins [[$port term] net]] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
      continue
    }
    set time [ps [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  if {$found eq ""} {
    error "liberty_view: no $side arrival at the loads of the $clock pin"
  }
  return $found
}

# every clocked input reaches a register in the functional mode, so a port without a slack is an error
proc port_slack {name property} {
  set slack [get_property [get_ports $name] $property]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "liberty_view: $name has no $property, only '$slack'"
  }
  return $slack
}

# A data input that reaches no timing check in the functional mode has no arc in the view, as the reset and test pins:
# with a scan mux in front of every flop, scan_in meets only the mux input that scan_en, held at 0, deselects. It is
# named here, and the comparison with flat timing holds the view to the same (scripts/compare_views.tcl).
worst_slack -max
set timed_inputs {}
foreach port $data_inputs {
  set name [lindex $port 0]
  set finite 0
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set slack [get_property [get_ports $name] $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      incr finite
    }
  }
  if {$finite == 0} {
    puts "liberty_view: $name reaches no timing check in the functional mode: a pin without arcs in the view"
    lappend other_inputs $name
  } else {
    lappend timed_inputs $port
  }
}
set data_inputs $timed_inputs

# The input slews bracket the slews that the driver of the constraints gives at the data pins, about 11 ps at SS and
# 5 ps at FF and up to 62 ps and 28 ps at one input in run r16 (48 and 22 ps at dig_tready in run r14), and the end of
# this script checks them. The loads bracket the 2 fF of the constraints.
set slews [dict get {SS {8 16 32 64} FF {4 8 16 32}} $corner]
set loads {1 2 4 8}
set sample_inputs {}
set sample_outputs {}
foreach slew $slews load $loads {
  set_input_transition $slew [get_ports [lmap port $data_inputs {lindex $port 0}]]
  set_load $load [get_ports [lmap port $outputs {lindex $port 0}]]
  worst_slack -max
  worst_slack -min

  set pin_arrival {}
  foreach clock [dict values $clock_ports] {
    foreach side {min max} {
      dict set pin_arrival $clock $side [clock_pin_arrival $clock $side]
    }
  }
  foreach port $data_inputs {
    lassign $port name clock
    set arrival [ps [[sta::vertex_worst_arrival_path_rf [port_vertex $name] rise max] arrival]]
    if {abs($arrival) > 0.001} {
      error "liberty_view: $name arrives at $arrival ps, not at the clock edge"
    }
    set period [get_property [get_clocks $clock] period]
    foreach rf {rise fall} {
      set setup [expr {$period + [dict get $pin_arrival $clock min] - [port_slack $name slack_max_$rf]}]
      set hold [expr {-[port_slack $name slack_min_$rf] - [dict get $pin_arrival $clock max]}]
      dict lappend sample_inputs [list $name setup $rf] $setup
      dict lappend sample_inputs [list $name hold $rf] $hold
    }
  }
  foreach port $outputs {
    lassign $port name clock
    set vertex [port_vertex $name]
    foreach rf {rise fall} {
      foreach side {min max} {
        set arrival [data_arrival $name $rf $side $clock]
        if {$arrival eq ""} {
          error "liberty_view: no $side $rf arrival from $clock at $name"
        }
        set delay [expr {$arrival - [dict get $pin_arrival $clock $side]}]
        dict lappend sample_outputs [list $name $side $rf] [list $delay [ps [$vertex slew $rf $side]]]
      }
    }
  }
  puts [format "liberty_view: %s at %s ps and %s fF, core_clk pin at %.2f to %.2f ps with a %.2f ps slew" $corner \
    $slew $load [dict get $pin_arrival core_clk min] [dict get $pin_arrival core_clk max] \
    [ps [[port_vertex core_clk] slew rise max]]]
}

# input capacitance, pins and wire
set scene [sta::cmd_scene]
set capacitance {}
foreach name [concat [dict keys $clock_ports] [lmap port $data_inputs {lindex $port 0}] $other_inputs] {
  set net [[[sta::get_port_pin [get_ports $name]] term] net]
  dict set capacitance $name [sta::capacitance_sta_ui [$net capacitance $scene max]]
}

# clock tree of each clock pin, from its pin, for the record in the view
set tree {}
set tree_end {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ .*\(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set time [expr {[ps [$path arrival]] - [dict get $pin_arrival $clock $side]}]
      set key [list $clock $side]
      if {![dict exists $tree $key] || ($side eq "max" ? $time > [dict get $tree $key] : $time < [dict get $tree $key])} {
        dict set tree $key $time
        dict set tree_end $key [get_full_name $pin]
      }
    }
    $paths finish
  }
}

# the slew that the driver gives at the data pins, which the slews above must bracket
set_driving_cell {*}$driver [get_ports [lmap port $data_inputs {lindex $port 0}]]
worst_slack -max
set driven {}
foreach port $data_inputs {
  set vertex [port_vertex [lindex $port 0]]
  foreach rf {rise fall} {
    lappend driven [ps [$vertex slew $rf max]]
  }
}
set driven [lsort -real $driven]
set median [lindex $driven [expr {[llength $driven] / 2}]]
puts [format "liberty_view: %s driver slew at the data pins %.2f to %.2f ps, median %.2f ps, characterised at %s ps" \
  $corner [lindex $driven 0] [lindex $driven end] $median $slews]
if {[lindex $driven 0] < [lindex $slews 0] || [lindex $driven end] > [lindex $slews end]} {
  error "liberty_view: the driver's slews at the data pins lie outside the characterised $slews ps"
}

# figures for scripts/write_liberty.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
set output [open $work/liberty_$corner.tcl w]
foreach name {corner area driver slews loads clock_ports data_inputs outputs other_inputs sample_inputs sample_outputs
    capacitance pin_arrival tree tree_end} {
  puts $output [list set $name [set $name]]
}
close $output
