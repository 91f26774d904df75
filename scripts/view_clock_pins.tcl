source scripts/read_corner.tcl
source scripts/interface_ports.tcl
source $::env(VCB_FIGURES)
read_liberty $::env(VCB_LIBERTY)

# one copy of the view, each port of the interface wired to a port of the same name
set ports [interface_ports doc/interface.rst]
set wrapper $::env(VCB_WORK)/vcb_clock_pins_$corner.v
set output [open $wrapper w]
puts $output "module vcb_clock_pins ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction width
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $output "  [dict get {in input out output} $direction] $range$name;"
}
puts $output "  vcb u_vcb ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design vcb_clock_pins

set ::clock_tree_built 1
source $::env(VCB_SDC)
set_driving_cell {*}$driver [get_ports [dict keys $clock_ports]]
worst_slack -max
worst_slack -min

# arrival of the rising clock edge at the view's clock pins, as a top-level timer gives it
foreach {pin clock} $clock_ports {
  set vertex [lindex [[get_pins u_vcb/$pin] vertices] 0]
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      error "view_clock_pins: no $side arrival at u_vcb/$pin"
    }
    puts [format "view_clock_pins: %s %s %.4f" $clock $side [sta::time_sta_ui [$path arrival]]]
  }
}
