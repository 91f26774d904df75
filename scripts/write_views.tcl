set views $::env(VCB_VIEWS)
set work $::env(VCB_WORK)
file mkdir $views $work

read_db $::env(VCB_ODB)
set block [ord::get_db_block]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

# abstract, with obstructions on the routing layers only
write_abstract_lef -bloat_occupied_layers $work/vcb_abstract.lef
set input [open $work/vcb_abstract.lef]
set abstract [split [read $input] "\n"]
close $input
set kept {}
set in_obstruction 0
set keep 1
foreach line $abstract {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$in_obstruction} {
      set keep [expr {$layer in $signal_layers}]
    } elseif {$layer ni $signal_layers} {
      error "write_views: a pin of the abstract is on $layer"
    }
  }
  if {$keep} {
    lappend kept $line
  }
}
set output [open $views/vcb.lef w]
puts -nonewline $output [join $kept "\n"]
close $output

# netlist without the physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/vcb.v

# the chains must be stitched in the database that the netlist comes from
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    error "write_views: scan_in\[$chain\] reaches no cell"
  }
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      incr drivers
    }
  }
  if {!$drivers} {
    error "write_views: scan_out\[$chain\] is tied or undriven"
  }
}
