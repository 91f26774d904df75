source scripts/interface_ports.tcl
set bits [interface_bits doc/interface.rst]
set failures 0

proc fail {part message} {
  puts "compare_views: FAIL $part: $message"
  incr ::failures
}

# The written arrivals are rounded to 0.01 ps, so the hand-off SDC must reproduce the sign-off's port slacks closely.
set sdc_tolerance_ps 0.5
# Flat hold at the top reads 4 to 6 ps worse than the block alone, and a view further off than that would hide a miss
# that the block's own margin does not cover.
set view_tolerance_ps 5.0

# pins and edges of the abstract
set input [open $::env(VCB_LEF)]
set lef [split [read $input] "\n"]
close $input
set pins {}
set obstruction_layers {}
set pin ""
set layer ""
set in_obstruction 0
foreach line $lef {
  set line [string trim $line]
  if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    continue
  }
  if {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
    dict set pins $pin [dict create direction "" use "" shapes {}]
    continue
  }
  if {$pin ne "" && $line eq "END $pin"} {
    set pin ""
    continue
  }
  if {$line eq "OBS"} {
    set in_obstruction 1
    continue
  }
  if {$in_obstruction && $line eq "END"} {
    set in_obstruction 0
    continue
  }
  if {$pin ne "" && [regexp {^(DIRECTION|USE)\s+(\w+)\s*;} $line -> key value]} {
    dict set pins $pin [string tolower $key] $value
  } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$in_obstruction} {
      dict set obstruction_layers $layer 1
    }
  } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2] && $pin ne ""} {
    set shapes [dict get $pins $pin shapes]
    lappend shapes [list $layer $x1 $y1 $x2 $y2]
    dict set pins $pin shapes $shapes
  }
}
if {![info exists width] || ![dict size $pins]} {
  error "compare_views: cannot read $::env(VCB_LEF)"
}

# pin edges of the specification: LDE west, digest east, every other pin south, none north
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set edges {}
foreach bit $bits {
  lassign $bit name direction
  if {![dict exists $pins $name]} {
    fail lef "$name of the interface has no pin"
    continue
  }
  set planned [expr {[string match lde_* $name] ? "west" : [string match dig_* $name] ? "east" : "south"}]
  set pin_direction [dict get $pins $name direction]
  if {$pin_direction ne [dict get {in INPUT out OUTPUT} $direction] || [dict get $pins $name use] ne "SIGNAL"} {
    fail lef "$name is $pin_direction [dict get $pins $name use], the interface makes it an $direction signal"
  }
  if {![llength [dict get $pins $name shapes]]} {
    fail lef "$name has no shape"
  }
  foreach shape [dict get $pins $name shapes] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ni $signal_layers} {
      fail lef "$name is on $layer"
    }
    set edge inside
    if {$x1 <= 0.0005} {
      set edge west
    } elseif {$x2 >= $width - 0.0005} {
      set edge east
    } elseif {$y1 <= 0.0005} {
      set edge south
    } elseif {$y2 >= $height - 0.0005} {
      set edge north
    }
    if {$edge ne $planned} {
      fail lef "$name is on the $edge edge, the specification puts it $planned"
    }
    dict incr edges "$edge $layer"
  }
}
set supplies {}
dict for {name pin} $pins {
  set use [dict get $pin use]
  if {$use in {POWER GROUND}} {
    dict set supplies $name $use
    foreach shape [dict get $pin shapes] {
      if {[lindex $shape 0] ne "M7"} {
        fail lef "supply $name has a shape on [lindex $shape 0]"
      }
    }
  } elseif {[lsearch -exact -index 0 $bits $name] < 0} {
    fail lef "$name is a pin of the abstract but not of the interface"
  }
}
if {[lsort -stride 2 $supplies] ne {VDD POWER VSS GROUND}} {
  fail lef "supply pins are $supplies, not VDD and VSS"
}
if {![dict size $obstruction_layers]} {
  fail lef "no obstruction"
}
foreach layer [dict keys $obstruction_layers] {
  if {$layer ni $signal_layers} {
    fail lef "obstruction on $layer"
  }
}
puts "compare_views: lef $width x $height um, [llength $bits] signal pins, supplies [dict keys $supplies] on M7,\
obstructions on [dict keys $obstruction_layers]"
foreach key [lsort [dict keys $edges]] {
  puts "compare_views: lef   $key: [dict get $edges $key] pin shapes"
}

# Slacks of the sign-off in ps, by port ({port check} -> slack) and by endpoint ({pin check} -> {slack start}). It
# lists each endpoint's worst path only, so an input that shares its endpoints may not be listed with its own worst.
proc signoff_slacks {path} {
  if {![file exists $path]} {
    error "compare_views: no sign-off timing at $path"
  }
  set ports {}
  foreach bit $::bits {
    dict set ports [lindex $bit 0] 1
  }
  set by_port {}
  set by_end {}
  set input [open $path]
  while {[gets $input line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    lassign $fields - side role at_port slack pin start
    set check [dict get {max setup min hold} $side]
    set slack [expr {$slack * 1000.0}]
    set key [list $pin $check]
    if {![dict exists $by_end $key] || $slack < [lindex [dict get $by_end $key] 0]} {
      dict set by_end $key [list $slack $start]
    }
    set port [expr {$at_port ? $pin : $start}]
    if {![dict exists $ports $port]} {
      continue
    }
    set key [list $port $check]
    if {![dict exists $by_port $key] || $slack < [dict get $by_port $key]} {
      dict set by_port $key $slack
    }
  }
  close $input
  return [list $by_port $by_end]
}

# port slacks of one of the project's sessions: {port check} -> {slack pin}, the pin being the endpoint of an input's
# worst path or the startpoint of an output's
proc session_slacks {path} {
  set slacks {}
  set input [open $path]
  gets $input header
  if {$header ne "port\tdirection\tcheck\tslack_ps\tinside"} {
    error "compare_views: $path is not a port timing table"
  }
  while {[gets $input line] >= 0} {
    lassign [split $line "\t"] port direction check slack inside
    if {$slack ne "none" && ![string is double -strict $slack]} {
      error "compare_views: cannot read '$line' of $path"
    }
    dict set slacks [list $port $check] [list $slack $inside]
  }
  close $input
  return $slacks
}

# the hand-off SDC against the sign-off's own constraints, flat, every port
foreach mode {func shift} {
  foreach corner {SS FF} {
    lassign [signoff_slacks $::env(VCB_SIGNOFF_TIMING)/$mode/$corner/sta.tsv] by_port by_end
    set ours [session_slacks $::env(VCB_FLAT_DIR)/ports_flat_${mode}_$corner.tsv]
    set compared 0
    set shared 0
    set worst 0.0
    set off 0
    dict for {key figure} $ours {
      lassign $key port check
      lassign $figure slack inside
      set listed [dict exists $by_port $key]
      if {$slack eq "none"} {
        if {$listed} {
          incr off
          fail sdc "$mode $corner $port $check: only the sign-off times it"
        }
        continue
      }
      set input [expr {[lindex [lsearch -inline -exact -index 0 $bits $port] 1] eq "in"}]
      set end_key [list [expr {$input ? $inside : $port}] $check]
      if {![dict exists $by_end $end_key]} {
        incr off
        fail sdc "$mode $corner $port $check: the sign-off does not time [lindex $end_key 0]"
        continue
      }
      lassign [dict get $by_end $end_key] reference start
      if {$input && $start ne $port} {
        # the endpoint's worst path starts elsewhere, and it must be no better than this port's
        incr shared
        if {$reference > $slack + $sdc_tolerance_ps} {
          incr off
          fail sdc [format "%s %s %s %s: %.2f ps at %s, where the sign-off's worst is %.2f ps from %s" $mode $corner \
            $port $check $slack $inside $reference $start]
        }
        continue
      }
      incr compared
      set difference [expr {$slack - $reference}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
      if {abs($difference) > $sdc_tolerance_ps} {
        incr off
        fail sdc [format "%s %s %s %s: %.2f ps against the sign-off's %.2f ps" $mode $corner $port $check $slack \
          $reference]
      }
    }
    dict for {key slack} $by_port {
      if {![dict exists $ours $key]} {
        incr off
        fail sdc "$mode $corner [join $key { }]: no slack in the hand-off session"
      }
    }
    puts [format "compare_views: sdc %s %s: %d port checks equal to the sign-off's, %d on shared endpoints, %d beyond %.1f ps, largest difference %+.2f ps" \
      $mode $corner $compared $shared $off $sdc_tolerance_ps $worst]
  }
}

# the load on every output, from the constraints
set input [open constraints/func.sdc]
set found [regexp -line {^set_load\s+(\S+)\s+\[all_outputs\]} [read $input] -> load_ff]
close $input
if {!$found} {
  error "compare_views: constraints/func.sdc sets no load on all outputs"
}

# setup, hold and clock-to-output tables of one view: pin -> timing type -> table -> {index values}
proc liberty_tables {path} {
  set tables {}
  set input [open $path]
  set pin ""
  set type ""
  set table ""
  set index {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      dict set tables $pin capacitance 0
    } elseif {[regexp {^\s*capacitance\s*:\s*(\S+);} $line -> value] && $pin ne ""} {
      dict set tables $pin capacitance $value
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
      continue
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\s*\(\s*"([^"]+)"\s*\)} $line -> values]} {
      set index [split [string map {" " ""} $values] ,]
    } elseif {[regexp {^\s*values\s*\(\s*"([^"]+)"\s*\)} $line -> values] && $table ne ""} {
      dict set tables $pin $type $table [list $index [split [string map {" " ""} $values] ,]]
      set table ""
    }
  }
  close $input
  return $tables
}

proc table_value {entry load} {
  lassign $entry index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set at 1
  while {$at < [llength $index] - 1 && [lindex $index $at] < $load} {
    incr at
  }
  set x0 [lindex $index $at-1]
  set x1 [lindex $index $at]
  set y0 [lindex $values $at-1]
  set y1 [lindex $values $at]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# the views against flat timing of the same ports, which the part above holds to the sign-off's
set groups {
  "LDE inputs" {lde_tdata* lde_tvalid lde_tlast}
  dig_tready {dig_tready}
  lde_tready {lde_tready}
  "digest outputs" {dig_tdata* dig_tuser* dig_tvalid dig_tlast}
  done {done}
  "ring inputs" {ring_in_data* ring_in_valid}
  "ring outputs" {ring_out_data* ring_out_valid}
  scan_in {scan_in*}
  scan_out {scan_out*}
}
foreach corner {SS FF} {
  set flat [session_slacks $::env(VCB_FLAT_DIR)/ports_flat_func_$corner.tsv]
  set view [session_slacks $::env(VCB_MODEL_DIR)/ports_model_$corner.tsv]
  foreach analysis {early late} {
    set tables($analysis) [liberty_tables $::env(VCB_LIBERTY_DIR)/vcb_${corner}_$analysis.lib]
  }
  foreach clock {core_clk ring_clk} {
    set range {}
    foreach {type analysis} {min_clock_tree_path early max_clock_tree_path late} {
      set tables_now $tables($analysis)
      if {![dict exists $tables_now $clock $type]} {
        fail liberty "$corner $clock has no $type in the view"
        continue
      }
      lappend range [table_value [dict get $tables_now $clock $type cell_rise] 0]
    }
    puts [format "compare_views: liberty %s %s insertion delay of the rising edge in the view %.1f to %.1f ps" \
      $corner $clock {*}$range]
  }
  foreach {group patterns} $groups {
    set members {}
    foreach bit $bits {
      foreach pattern $patterns {
        if {[string match $pattern [lindex $bit 0]]} {
          lappend members [lindex $bit 0]
        }
      }
    }
    set output [expr {[lindex [lsearch -inline -exact -index 0 $bits [lindex $members 0]] 1] eq "out"}]
    foreach check {setup hold} {
      set figures {}
      set worst_view ""
      set worst_flat ""
      set low ""
      set high ""
      set off {}
      set untimed {}
      foreach port $members {
        set key [list $port $check]
        set flat_slack [lindex [dict get $flat $key] 0]
        set view_slack [lindex [dict get $view $key] 0]
        # a port that reaches no timing check in the functional mode (a scan input behind its scan mux, whose
        # select the mode holds) has no slack in flat timing; the view must then give it no arc either
        if {$flat_slack eq "none" && $view_slack eq "none"} {
          lappend untimed $port
          continue
        }
        if {$flat_slack eq "none" || $view_slack eq "none"} {
          fail liberty "$corner $port $check: no slack [expr {$flat_slack eq "none" ? "flat" : "with the view"}]"
          continue
        }
        set difference [expr {$view_slack - $flat_slack}]
        if {$worst_view eq "" || $view_slack < $worst_view} {
          set worst_view $view_slack
        }
        if {$worst_flat eq "" || $flat_slack < $worst_flat} {
          set worst_flat $flat_slack
        }
        if {$low eq "" || $difference < $low} {
          set low $difference
        }
        if {$high eq "" || $difference > $high} {
          set high $difference
        }
        if {abs($difference) > $view_tolerance_ps} {
          lappend off $port
        }

        # the view's own figure: the constraint at the second slew of its table, which is the driver's nominal
        # slew, or the clock-to-output at the SDC's load, early for hold and late for setup
        set tables_now $tables([expr {$check eq "hold" ? "early" : "late"}])
        if {!$output} {
          set type [dict get {setup setup_rising hold hold_rising} $check]
          if {![dict exists $tables_now $port $type]} {
            fail liberty "$corner $port has no $type arc in the view"
            continue
          }
          foreach table {rise_constraint fall_constraint} {
            set entry [dict get $tables_now $port $type $table]
            lappend figures [table_value $entry [lindex $entry 0 1]]
          }
        } else {
          if {![dict exists $tables_now $port rising_edge]} {
            fail liberty "$corner $port has no clock-to-output arc in the view"
            continue
          }
          set load [expr {$load_ff + [dict get $tables_now $port capacitance]}]
          foreach table {cell_rise cell_fall} {
            lappend figures [table_value [dict get $tables_now $port rising_edge $table] $load]
          }
        }
      }
      if {[llength $untimed]} {
        puts [format "compare_views: liberty %s %-14s %-22s untimed in the functional mode in flat timing and with the view: %d of %d ports" \
          $corner $group $check [llength $untimed] [llength $members]]
        if {!$output} {
          foreach port $untimed {
            foreach analysis {early late} {
              if {[dict exists $tables($analysis) $port setup_rising] || [dict exists $tables($analysis) $port hold_rising]} {
                fail liberty "$corner $port has a $analysis arc in the view but no path in flat timing"
              }
            }
          }
        }
      }
      if {$worst_view eq ""} {
        continue
      }
      set figures [lsort -real $figures]
      set figure [expr {$output && $check eq "hold" ? [lindex $figures 0] : [lindex $figures end]}]
      set name [expr {$output ? ($check eq "setup" ? "clock-to-output, late" : "clock-to-output, early") : $check}]
      puts [format "compare_views: liberty %s %-14s %-22s view %7.1f ps | slack %7.1f ps (view) %7.1f ps (flat) | difference %+6.1f to %+6.1f ps" \
        $corner $group $name $figure $worst_view $worst_flat $low $high]
      if {[llength $off]} {
        fail liberty [format "%s %s %s: %d of %d ports differ by more than %.0f ps, such as %s" $corner $group $check \
          [llength $off] [llength $members] $view_tolerance_ps [lrange $off 0 2]]
      }
    }
  }
}

if {$failures} {
  puts "compare_views: FAIL, $failures differences"
  exit 1
}
puts "compare_views: PASS"
