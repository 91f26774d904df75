source /opt/signoff/sdc.tcl

set core_period 888
set ring_period 4000

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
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
# the flow sets VCB_TEST_PORTS_FREE so that shift paths get hold repair in the same session
if {![info exists ::env(VCB_TEST_PORTS_FREE)]} {
  # functional mode: the ring domain runs on ring_clk through the test clock mux
  set_case_analysis 0 [get_ports test_mode]
  # functional mode: every scan flop and clock gate takes its functional input
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# lde port, core_clk
set core_outside [at_mean_arrival core_clk]
set lde_inputs [get_ports {lde_tdata[*] lde_tvalid lde_tlast}]
set_input_delay {*}$core_outside -max 578 $lde_inputs
set_input_delay {*}$core_outside -min 0 $lde_inputs
set_output_delay {*}$core_outside -max 578 [get_ports lde_tready]
set_output_delay {*}$core_outside -min 0 [get_ports lde_tready]

# digest port, core_clk
set digest_outputs [get_ports {dig_tdata[*] dig_tuser[*] dig_tvalid dig_tlast}]
set_output_delay {*}$core_outside -max 489 $digest_outputs
set_output_delay {*}$core_outside -min 0 $digest_outputs
set_input_delay {*}$core_outside -max 489 [get_ports dig_tready]
set_input_delay {*}$core_outside -min 0 [get_ports dig_tready]

# done, core_clk
set_output_delay {*}$core_outside -max 445 [get_ports done]
set_output_delay {*}$core_outside -min 0 [get_ports done]

# scan ports, core_clk
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# ring port, ring_clk
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 1600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets
set reset_ports [get_ports {core_rst_n ring_rst_n}]
# the reset pins are asynchronous and reach only the synchronizers and the forced-low port gating: bound the wire
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# an unclocked pin has no hold requirement
set_false_path -hold -from $reset_ports

# clock crossings
# core_clk and ring_clk are asynchronous and every crossing passes a synchronizer or held handshake data: bound the wire
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the same bound for the crossings back to core_clk
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the synchronizers resolve the arrival, so an asynchronous crossing has no hold requirement
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the same for the crossings back to core_clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# flow session
if {[info exists ::env(VCB_TEST_PORTS_FREE)]} {
  # with test_mode free, core_clk reaches the ring registers as in shift mode, where the ring ports are not on ring_clk
  set_false_path -from $ring_inputs -to [get_clocks core_clk]
  # the same for the ring outputs
  set_false_path -from [get_clocks core_clk] -to $ring_outputs
}
