# hand-off views of one database: VCB_ODB, VCB_VIEWS (folder), VCB_CORNER (slow or fast), VCB_WHAT (abstract or timing)
set views $::env(VCB_VIEWS)
set corner $::env(VCB_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $views

read_db $::env(VCB_ODB)

if {$::env(VCB_WHAT) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/vcb.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/vcb.v
  exit
}

# one corner a session, so that each view keeps its own clock-to-output
set flavour [dict get {slow SS fast FF} $corner]
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_nldm_*.lib*] {
  if {![string match *FAKE* $lib] && ![string match *SRAM* $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
# The views carry no driving cell: write_timing_model would count the clock port's driver into every arc, and the
# top level gives its own drivers. A copy of the SDC without set_driving_cell is read.
set sdc_in [open constraints/func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy $views/func_no_driver_$corner.sdc
set sdc_out [open $sdc_copy w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $sdc_copy
# a timing view needs the extracted parasitics of its corner
if {![file exists $::env(VCB_SPEF)]} {
  error "write_views: no parasitics at $::env(VCB_SPEF)"
}
read_spef $::env(VCB_SPEF)
write_timing_model -library_name vcb_$corner $views/vcb_$corner.lib
