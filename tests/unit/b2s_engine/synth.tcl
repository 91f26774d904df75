# yosys -c tests/unit/b2s_engine/synth.tcl, then sta tests/unit/b2s_engine/sta.tcl
yosys -import
plugin -i slang

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set build build/unit_engine/synth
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
    set target $build/[file tail [string map {.gz {}} $source]]
    if {[file extension $source] eq ".gz"} {
      exec gzip -dc $source > $target
    } else {
      file copy -force $source $target
    }
    lappend libraries $target
  }
}
set flop_library [lsearch -inline $libraries *SEQ_LVT*]
set fp [open $build/libraries.txt w]
puts $fp [join $libraries "\n"]
close $fp

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set dont_use_options {}
foreach pattern $dont_use {
  lappend dont_use_options -dont_use $pattern
}
set liberty_options {}
foreach library $libraries {
  lappend liberty_options -liberty $library
}

foreach library $libraries {
  read_liberty -lib $library
}
read_slang $root/rtl/vcb_pkg.sv $root/rtl/vcb_clock_gate.sv $root/rtl/b2s_add_step.sv $root/rtl/b2s_engine.sv --top b2s_engine

synth -top b2s_engine -flatten -noabc
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $flop_library {*}$dont_use_options

# abc sees flop outputs as inputs driven by a BUFx2 and adds its own fanout buffers
set fp [open $build/abc.constr w]
puts $fp "set_driving_cell BUFx2_ASAP7_75t_L"
puts $fp "set_load 3.898"
close $fp

# the flow's speed script, which keeps the prefix tree shallow where yosys's default script builds a ripple chain
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
if {[info exists ::env(ABC_SCRIPT)]} {
  set abc_script $::env(ABC_SCRIPT)
}
abc -script $abc_script -constr $build/abc.constr {*}$liberty_options {*}$dont_use_options
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge

tee -o $build/stat.txt stat {*}$liberty_options
write_verilog -noattr -noexpr $build/b2s_engine.v
