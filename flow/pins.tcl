set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# SRAM heights bound the west and east pin ranges
set bank_height 0
set tree_height 0
foreach master_name {fakeram_256x64 fakeram7_64x256} {
  set master [[ord::get_db] findMaster $master_name]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$master_name eq "fakeram_256x64"} {
    set bank_height $height
  } else {
    set tree_height $height
  }
}
set clearance [expr {$::env(VCB_MACRO_HALO) + 2}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return [lsort -unique $names]
}

# lde port, west edge between the two tile halves
set lde_low [expr {$bank_height + $clearance}]
set lde_high [expr {$die_height - $bank_height - $clearance}]
set_io_pin_constraint -pin_names [ports {lde_t*}] -region left:$lde_low-$lde_high

# digest port, east edge below the tree SRAM
set digest_high [expr {$die_height - $tree_height - $clearance}]
set_io_pin_constraint -pin_names [ports {dig_t*}] -region right:$clearance-$digest_high

# clock, east of the die centre where the engines sit
set clock_low [expr {$die_width / 2}]
set clock_high [expr {$die_width / 2 + 4}]
set_io_pin_constraint -pin_names [ports {core_clk}] -region bottom:$clock_low-$clock_high

# ring, done, scan, resets and test control, south edge of the east half
set south_low [expr {$clock_high + 1}]
set south_high [expr {$die_width - $clearance}]
set south_ports [ports {ring_* done scan_* test_mode core_rst_n ring_clk}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_low-$south_high

# scan_in[i] beside scan_out[i], so that each chain starts and ends at one spot
set scan_pairs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -group -order -pin_names $scan_pairs
