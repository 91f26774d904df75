source /opt/signoff/sdc.tcl

set shift_period 10000

# clocks
# in test mode the ring domain runs from core_clk through the test clock mux, so core_clk is the only clock
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test control
# shift mode: the test clock mux selects core_clk for the ring domain
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# scan ports, core_clk
set core_outside [at_mean_arrival core_clk]
set tester_delay [expr {$shift_period / 2}]
set_input_delay {*}$core_outside -max $tester_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $tester_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# functional ports, held or strobed by the tester on core_clk
set data_inputs [get_ports {lde_tdata[*] lde_tvalid lde_tlast dig_tready ring_in_data[*] ring_in_valid}]
set data_outputs [get_ports {lde_tready dig_tdata[*] dig_tuser[*] dig_tvalid dig_tlast ring_out_data[*] ring_out_valid done}]
set_input_delay {*}$core_outside -max $tester_delay $data_inputs
set_input_delay {*}$core_outside -min 0 $data_inputs
set_output_delay {*}$core_outside -max $tester_delay $data_outputs
set_output_delay {*}$core_outside -min 0 $data_outputs

# resets
set reset_ports [get_ports {core_rst_n ring_rst_n}]
# the reset pins are asynchronous and reach only the synchronizers and the forced-low port gating: bound the wire
set_max_delay -ignore_clock_latency $shift_period -from $reset_ports
# an unclocked pin has no hold requirement
set_false_path -hold -from $reset_ports
