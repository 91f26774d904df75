source scripts/read_corner.tcl
source scripts/interface_ports.tcl
set views $::env(VCB_VIEWS)
set work $::env(VCB_WORK)
file mkdir $views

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

proc port_slack {name property} {
  set slack [get_property [get_ports $name] $property]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# The input slews bracket the slews that the driver of the constraints gives at the data pins, about 12 ps at SS and
# 6 ps at FF and up to 48 ps and 22 ps at dig_tready, and the end of this script checks them. The loads bracket the
# 2 fF of the constraints.
set slews [dict get {SS {6 12 25 50} FF {3 6 12 25}} $corner]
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
      set setup [port_slack $name slack_max_$rf]
      set hold [port_slack $name slack_min_$rf]
      if {$setup ne ""} {
        set setup [expr {$period + [dict get $pin_arrival $clock min] - $setup}]
      }
      if {$hold ne ""} {
        set hold [expr {-$hold - [dict get $pin_arrival $clock max]}]
      }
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
          dict lappend sample_outputs [list $name $side $rf] {}
          continue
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

# Liberty views, one for early and one for late analysis
proc values {numbers} {
  return "\"[join [lmap number $numbers {format %.3f $number}] {, }]\""
}

proc write_view {path library analysis} {
  upvar 1 corner corner slews slews loads loads clock_ports clock_ports data_inputs data_inputs outputs outputs \
    other_inputs other_inputs sample_inputs sample_inputs sample_outputs sample_outputs capacitance capacitance \
    tree tree shift shift
  set side [dict get {early min late max} $analysis]
  set voltage [dict get {SS 0.63 FF 0.77} $corner]
  set temperature [dict get {SS 100 FF 0} $corner]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  set area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]

  set lines {}
  lappend lines "library ($library) \{" \
    "  delay_model : table_lookup;" \
    "  time_unit : \"1ps\";" \
    "  capacitive_load_unit (1, ff);" \
    "  voltage_unit : \"1V\";" \
    "  current_unit : \"1mA\";" \
    "  pulling_resistance_unit : \"1kohm\";" \
    "  leakage_power_unit : \"1pW\";" \
    "  input_threshold_pct_rise : 50;" \
    "  input_threshold_pct_fall : 50;" \
    "  output_threshold_pct_rise : 50;" \
    "  output_threshold_pct_fall : 50;" \
    "  slew_lower_threshold_pct_rise : 10;" \
    "  slew_lower_threshold_pct_fall : 10;" \
    "  slew_upper_threshold_pct_rise : 90;" \
    "  slew_upper_threshold_pct_fall : 90;" \
    "  slew_derate_from_library : 1.0;" \
    "  nom_process : 1.0;" \
    "  nom_voltage : $voltage;" \
    "  nom_temperature : $temperature;" \
    "  voltage_map (VDD, $voltage);" \
    "  voltage_map (VSS, 0);" \
    "  lu_table_template (constraint_by_slew) \{" \
    "    variable_1 : constrained_pin_transition;" \
    "    index_1 ([values $slews]);" \
    "  \}" \
    "  lu_table_template (delay_by_load) \{" \
    "    variable_1 : total_output_net_capacitance;" \
    "    index_1 ([values $loads]);" \
    "  \}"
  set buses {}
  foreach port [interface_ports doc/interface.rst] {
    lassign $port name direction width
    if {$width > 1} {
      dict set buses $name [list $direction $width]
      lappend lines "  type ($name) \{" "    base_type : array;" "    data_type : bit;" "    bit_width : $width;" \
        "    bit_from : [expr {$width - 1}];" "    bit_to : 0;" "  \}"
    }
  }
  lappend lines "  cell (vcb) \{" "    area : [format %.3f $area];" "    is_macro_cell : true;" \
    "    pg_pin (VDD) \{" "      voltage_name : VDD;" "      pg_type : primary_power;" "    \}" \
    "    pg_pin (VSS) \{" "      voltage_name : VSS;" "      pg_type : primary_ground;" "    \}"

  set indent "    "
  set bus ""
  foreach bit [interface_bits doc/interface.rst] {
    lassign $bit name direction clock
    set base [regsub {\[\d+\]$} $name ""]
    if {$base ne $bus && $bus ne ""} {
      lappend lines "    \}"
      set indent "    "
      set bus ""
    }
    if {$base ne $name && $bus eq ""} {
      set bus $base
      lappend lines "    bus ($bus) \{" "      bus_type : $bus;" "      direction : [dict get {in input out output} $direction];"
      set indent "      "
    }
    lappend lines "${indent}pin ($name) \{" "${indent}  direction : [dict get {in input out output} $direction];"
    if {[dict exists $capacitance $name]} {
      lappend lines "${indent}  capacitance : [format %.4f [dict get $capacitance $name]];"
    }
    if {[dict exists $clock_ports $name]} {
      set clock [dict get $clock_ports $name]
      lappend lines "${indent}  clock : true;"
      foreach {type extreme} {min_clock_tree_path min max_clock_tree_path max} {
        set delay [values [list [expr {[dict get $tree [list $clock $extreme]] - [dict get $shift $clock $extreme]}]]]
        lappend lines "${indent}  timing () \{" "${indent}    timing_type : $type;" \
          "${indent}    timing_sense : positive_unate;" "${indent}    cell_rise (scalar) \{" \
          "${indent}      values ($delay);" "${indent}    \}" "${indent}  \}"
      }
    } elseif {$direction eq "in" && $clock ne ""} {
      foreach {check type} {setup setup_rising hold hold_rising} {
        set tables {}
        foreach {rf table} {rise rise_constraint fall fall_constraint} {
          set sample [dict get $sample_inputs [list $name $check $rf]]
          if {"" ni $sample} {
            set sample [lmap value $sample {expr {$check eq "setup" ? $value + [dict get $shift $clock min] :
              $value - [dict get $shift $clock max]}}]
            lappend tables "${indent}    $table (constraint_by_slew) \{" "${indent}      index_1 ([values $slews]);" \
              "${indent}      values ([values $sample]);" "${indent}    \}"
          }
        }
        if {[llength $tables]} {
          lappend lines "${indent}  timing () \{" "${indent}    related_pin : \"$clock\";" \
            "${indent}    timing_type : $type;" {*}$tables "${indent}  \}"
        }
      }
    } elseif {$direction eq "out"} {
      set tables {}
      foreach {rf delay transition} {rise cell_rise rise_transition fall cell_fall fall_transition} {
        set sample [dict get $sample_outputs [list $name $side $rf]]
        if {{} in $sample} {
          continue
        }
        set delays [lmap point $sample {expr {[lindex $point 0] - [dict get $shift $clock $side]}}]
        lappend tables "${indent}    $delay (delay_by_load) \{" "${indent}      index_1 ([values $loads]);" \
          "${indent}      values ([values $delays]);" "${indent}    \}" \
          "${indent}    $transition (delay_by_load) \{" "${indent}      index_1 ([values $loads]);" \
          "${indent}      values ([values [lmap point $sample {lindex $point 1}]]);" "${indent}    \}"
      }
      if {[llength $tables]} {
        lappend lines "${indent}  timing () \{" "${indent}    related_pin : \"$clock\";" \
          "${indent}    timing_type : rising_edge;" {*}$tables "${indent}  \}"
      }
    }
    lappend lines "${indent}\}"
  }
  if {$bus ne ""} {
    lappend lines "    \}"
  }
  lappend lines "  \}" "\}"

  set output [open $path.[pid] w]
  puts $output [join $lines "\n"]
  close $output
  file rename -force $path.[pid] $path
}

# The figures above count from the arrival at the loads of each clock pin. A top-level timer puts the driver's delay
# into the view's lumped pin capacitance instead of the routed net, so the views are written once, timed with that
# driver in a wrapper, and written again counting from the arrival that the wrapper gives their clock pins.
set shift {}
foreach clock [dict values $clock_ports] {
  dict set shift $clock {min 0 max 0}
}
foreach analysis {early late} {
  write_view $views/vcb_${corner}_$analysis.lib vcb_${corner}_$analysis $analysis
}
set ::env(VCB_LIBERTY) $views/vcb_${corner}_late.lib
set ::env(VCB_SDC) $copy
set ::env(VCB_DRIVER) $driver
set report [exec sta -no_init -no_splash -exit scripts/view_clock_pins.tcl 2>@1]
foreach clock [dict values $clock_ports] {
  foreach side {min max} {
    if {![regexp "view_clock_pins: $clock $side (\\S+)" $report -> arrival]} {
      error "liberty_view: the wrapper gives no $side arrival at the $clock pin"
    }
    dict set shift $clock $side [expr {$arrival - [dict get $pin_arrival $clock $side]}]
  }
  puts [format "liberty_view: %s %s clock pin at %.2f to %.2f ps in a wrapper, %.2f to %.2f ps at the loads in the layout" \
    $corner $clock [expr {[dict get $pin_arrival $clock min] + [dict get $shift $clock min]}] \
    [expr {[dict get $pin_arrival $clock max] + [dict get $shift $clock max]}] [dict get $pin_arrival $clock min] \
    [dict get $pin_arrival $clock max]]
}
dict for {key end} $tree_end {
  lassign $key clock side
  puts [format "liberty_view: %s %s %s clock arrival %.2f ps after the pin, at %s" $corner $clock $side \
    [expr {[dict get $tree $key] - [dict get $shift $clock $side]}] $end]
}
foreach analysis {early late} {
  write_view $views/vcb_${corner}_$analysis.lib vcb_${corner}_$analysis $analysis
}
