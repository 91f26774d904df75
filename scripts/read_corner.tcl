# cell views of one corner, by the releases that the platform's corner lists name
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(VCB_CORNER)
if {$corner ni {SS FF}} {
  error "read_corner: VCB_CORNER is $corner, not SS or FF"
}
file mkdir $::env(VCB_WORK)

# The FF folder also holds a later SIMPLE_RVT release, so a plain glob would read two views of those cells.
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set view [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]

    # OpenSTA passes no clock edge through an ICG whose condition on ENA and SE is held true, so in shift mode every
    # gated register would be unclocked. The gated clock's arcs are read from a copy without that condition.
    if {$group eq "SEQ"} {
      set input [open $view]
      set lines [split [read $input] "\n"]
      close $input
      set kept {}
      set depth 0
      set pin_depth -1
      set timing_depth -1
      set removed 0
      foreach line $lines {
        if {$pin_depth < 0 && [regexp {^\s*pin\s*\(\s*GCLK\s*\)\s*\{} $line]} {
          set pin_depth $depth
        }
        if {$pin_depth >= 0 && $timing_depth < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
          set timing_depth $depth
        }
        if {$timing_depth >= 0 && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
          incr removed
          continue
        }
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$timing_depth >= 0 && $depth <= $timing_depth} {
          set timing_depth -1
        }
        if {$pin_depth >= 0 && $depth <= $pin_depth} {
          set pin_depth -1
        }
        lappend kept $line
      }
      if {!$removed} {
        error "read_corner: $view has no clock gate with that condition"
      }
      set copy $::env(VCB_WORK)/[file tail $view]
      set output [open $copy.[pid] w]
      puts -nonewline $output [join $kept "\n"]
      close $output
      file rename -force $copy.[pid] $copy
      set view $copy
    }

    read_liberty $view
  }
}

# the SRAMs have a typical view only, read at every corner
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram7_64x256.lib
