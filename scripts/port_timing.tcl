source scripts/read_corner.tcl
source scripts/interface_ports.tcl
set bits [interface_bits doc/interface.rst]
set timing $::env(VCB_TIMING)

if {$timing eq "flat"} {
  read_db $::env(VCB_ODB)
  read_spef $::env(VCB_SPEF)
} elseif {$timing eq "model"} {
  read_liberty -min $::env(VCB_LIBERTY_EARLY)
  read_liberty -max $::env(VCB_LIBERTY_LATE)

  # one copy of the block, each port of the interface wired to a port of the same name
  set wrapper $::env(VCB_WORK)/vcb_wrapper_$corner.v
  set declarations {}
  set connections {}
  foreach port [interface_ports doc/interface.rst] {
    lassign $port name direction width
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  [dict get {in input out output} $direction] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set output [open $wrapper w]
  puts $output "module vcb_wrapper ([join [lmap port [interface_ports doc/interface.rst] {lindex $port 0}] {, }]);"
  puts $output [join $declarations "\n"]
  puts $output "  vcb u_vcb (\n[join $connections ",\n"]\n  );"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design vcb_wrapper
} else {
  error "port_timing: VCB_TIMING is $timing, not flat or model"
}

# checks as the sign-off enables them
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set ::clock_tree_built 1
source $::env(VCB_SDC)
if {$timing eq "flat"} {
  read_spef $::env(VCB_SPEF)
} else {
  # the view's arcs already carry the block's derates
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */vcb]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */vcb]
}

# worst setup and hold of every port bit but the clocks
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set table [open $::env(VCB_PORTS_OUT) w]
puts $table "port\tdirection\tcheck\tslack_ps\tinside"
foreach bit $bits {
  lassign $bit name direction
  if {$name in $clock_ports} {
    continue
  }
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set ends [sta::find_timing_paths $side [get_ports $name] -path_delay $delay -group_path_count 1 \
      -endpoint_path_count 1]
    if {![llength $ends]} {
      puts $table "$name\t$direction\t$check\tnone\t"
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$direction eq "in"} {
      set inside [get_full_name [$worst pin]]
    } else {
      set inside [get_full_name [get_property $worst startpoint]]
    }
    puts $table [format "%s\t%s\t%s\t%.3f\t%s" $name $direction $check [sta::time_sta_ui [$worst slack]] $inside]
  }
}
close $table
