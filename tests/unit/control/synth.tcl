# yosys -c tests/unit/control/synth.tcl
yosys -import

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set build build/unit_control/synth
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)/synth
}
file mkdir $build
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner libraries, unpacked for abc
set libraries {}
foreach vt {RVT LVT} {
  foreach pattern [list "AO_${vt}_SS_*" "INVBUF_${vt}_SS_*" "OA_${vt}_SS_*" "SIMPLE_${vt}_SS_nldm_211120*" "SEQ_${vt}_SS_*"] {
    set source [lindex [glob $nldm/asap7sc7p5t_$pattern] 0]
    set target $build/[file rootname [file tail $source]].lib
    if {[file extension $source] eq ".gz"} {
      exec gzip -dc $source > $target
    } else {
      file copy -force $source $target
    }
    lappend libraries $target
  }
}
set flop_library [lsearch -inline $libraries *SEQ_LVT*]

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set dont_use_options {}
foreach pattern $dont_use {
  lappend dont_use_options -dont_use $pattern
}
set liberty_options {}
foreach library $libraries {
  lappend liberty_options -liberty $library
}

set fp [open $build/abc.constr w]
puts $fp "set_driving_cell BUFx2_ASAP7_75t_L"
puts $fp "set_load 3.898"
close $fp

set sources {}
foreach name {vcb_pkg vcb_clock_gate vcb_sync vcb_reset_sync vcb_clock_mux vcb_start_cdc vcb_snapshot_cdc ctrl_regs ring_node} {
  lappend sources $root/rtl/$name.sv
}

# each unit on its own, the handshakes with their synchronizers included
foreach top {ring_node ctrl_regs vcb_start_cdc vcb_snapshot_cdc vcb_reset_sync vcb_clock_mux} {
  design -reset
  foreach library $libraries {
    read_liberty -lib $library
  }
  read_slang {*}$sources --top $top
  synth -top $top -flatten
  dfflibmap -liberty $flop_library {*}$dont_use_options
  abc -D 700 -constr $build/abc.constr {*}$liberty_options {*}$dont_use_options
  opt_clean -purge
  hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
  opt_clean -purge
  tee -o $build/stat_$top.txt stat {*}$liberty_options
  write_verilog -noattr -noexpr $build/$top.v
}
