# yosys -c tests/unit/reset_skew/synth.tcl, with SKEW_RTL (folder of ctrl_regs.sv, vcb_snapshot_cdc.sv and digest_tx.sv) and SKEW_BUILD
yosys -import

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set here $root/tests/unit/reset_skew
set units $::env(SKEW_RTL)
set build $::env(SKEW_BUILD)
file mkdir $build

read_verilog -sv -lib $root/tb/cells/ICGx1_ASAP7_75t_R.sv
read_slang $root/rtl/vcb_pkg.sv $root/rtl/vcb_clock_gate.sv $root/rtl/vcb_sync.sv \
  $units/ctrl_regs.sv $units/vcb_snapshot_cdc.sv $units/digest_tx.sv $here/reset_skew_top.sv --top reset_skew_top
hierarchy -check -top reset_skew_top

# generic gates
# opt_merge is left out because it would join the two registered copies of the reset (status_rst, held_rst) into
# one flop, which hides the case in which they take the reset at different edges
yosys proc
flatten
opt_expr
opt_clean
opt_dff
opt_clean
techmap
opt_expr
opt_clean
abc
opt_clean
tee -q -o $build/stat.txt stat
write_json $build/netlist.json

# reset sinks
exec python3 $here/split_reset.py $build/netlist.json reset_skew_top rst $build/skewed.json $build/sinks.txt >@ stdout

design -reset
read_json $build/skewed.json
write_verilog -noexpr -noattr $build/netlist.v
