# sta tests/unit/b2s_engine/sta.tcl, on the netlist that synth.tcl writes
set build build/unit_engine/synth
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)/synth
}

set fp [open $build/libraries.txt]
foreach library [split [string trim [read $fp]] "\n"] {
  read_liberty $library
}
close $fp
read_verilog $build/b2s_engine.v
link_design b2s_engine

# slow corner, no wires, the block's clock with its uncertainty and derate
create_clock -name core_clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock core_clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [delete_from_list [all_inputs] [get_ports clk]]
set_load 2 [all_outputs]

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 1 -to [get_pins -hierarchical */ENA] -digits 1
report_checks -path_delay max -from [all_inputs] -digits 1
report_wns -digits 1
report_tns -digits 1
