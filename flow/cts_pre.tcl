# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of their registers. Their
# clock pins leave its view here and join the register tree after it.
set ::vcb_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::vcb_sram_clocks [list $inst [$clock_pin getNet]]
  $clock_pin disconnect
}
puts "Detached the clock pins of [llength $::vcb_sram_clocks] SRAMs"
