source scripts/interface_ports.tcl
lassign $argv figures views clock_pins
source $figures

# Liberty views, one for early and one for late analysis
proc values {numbers} {
  return "\"[join [lmap number $numbers {format %.3f $number}] {, }]\""
}

proc write_view {path library analysis} {
  upvar 1 corner corner slews slews loads loads clock_ports clock_ports data_inputs data_inputs outputs outputs \
    other_inputs other_inputs sample_inputs sample_inputs sample_outputs sample_outputs capacitance capacitance \
    tree tree shift shift area area
  set side [dict get {early min late max} $analysis]
  set voltage [dict get {SS 0.63 FF 0.77} $corner]
  set temperature [dict get {SS 100 FF 0} $corner]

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
    } elseif {$direction eq "in" && $clock ne "" && $name ni $other_inputs} {
      foreach {check type} {setup setup_rising hold hold_rising} {
        set tables {}
        foreach {rf table} {rise rise_constraint fall fall_constraint} {
          set sample [dict get $sample_inputs [list $name $check $rf]]
          set sample [lmap value $sample {expr {$check eq "setup" ? $value + [dict get $shift $clock min] :
            $value - [dict get $shift $clock max]}}]
          lappend tables "${indent}    $table (constraint_by_slew) \{" "${indent}      index_1 ([values $slews]);" \
            "${indent}      values ([values $sample]);" "${indent}    \}"
        }
        lappend lines "${indent}  timing () \{" "${indent}    related_pin : \"$clock\";" \
          "${indent}    timing_type : $type;" {*}$tables "${indent}  \}"
      }
    } elseif {$direction eq "out"} {
      set tables {}
      foreach {rf delay transition} {rise cell_rise rise_transition fall cell_fall fall_transition} {
        set sample [dict get $sample_outputs [list $name $side $rf]]
        set delays [lmap point $sample {expr {[lindex $point 0] - [dict get $shift $clock $side]}}]
        lappend tables "${indent}    $delay (delay_by_load) \{" "${indent}      index_1 ([values $loads]);" \
          "${indent}      values ([values $delays]);" "${indent}    \}" \
          "${indent}    $transition (delay_by_load) \{" "${indent}      index_1 ([values $loads]);" \
          "${indent}      values ([values [lmap point $sample {lindex $point 1}]]);" "${indent}    \}"
      }
      lappend lines "${indent}  timing () \{" "${indent}    related_pin : \"$clock\";" \
        "${indent}    timing_type : rising_edge;" {*}$tables "${indent}  \}"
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

# The figures count from the arrival at the loads of each clock pin. A top-level timer puts the driver's delay into
# the view's lumped pin capacitance instead of the routed net, so the views are first written as they stand, timed
# with that driver in a wrapper by scripts/view_clock_pins.tcl, and written again counting from the arrival that the
# wrapper gives their clock pins.
set shift {}
foreach clock [dict values $clock_ports] {
  dict set shift $clock {min 0 max 0}
}
if {$clock_pins ne ""} {
  set input [open $clock_pins]
  set report [read $input]
  close $input
  foreach clock [dict values $clock_ports] {
    foreach side {min max} {
      if {![regexp "view_clock_pins: $clock $side (\\S+)" $report -> arrival]} {
        error "write_liberty: $clock_pins gives no $side arrival at the $clock pin"
      }
      dict set shift $clock $side [expr {$arrival - [dict get $pin_arrival $clock $side]}]
    }
    puts [format "write_liberty: %s %s pin at %.2f to %.2f ps in a wrapper, loads at %.2f to %.2f ps in the layout" \
      $corner $clock [expr {[dict get $pin_arrival $clock min] + [dict get $shift $clock min]}] \
      [expr {[dict get $pin_arrival $clock max] + [dict get $shift $clock max]}] [dict get $pin_arrival $clock min] \
      [dict get $pin_arrival $clock max]]
  }
  dict for {key end} $tree_end {
    lassign $key clock side
    puts [format "write_liberty: %s %s %s clock arrival %.2f ps after the pin, at %s" $corner $clock $side \
      [expr {[dict get $tree $key] - [dict get $shift $clock $side]}] $end]
  }
}

foreach analysis {early late} {
  write_view $views/vcb_${corner}_$analysis.lib vcb_${corner}_$analysis $analysis
}
