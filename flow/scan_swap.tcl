set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQNx1 to x3 becomes SDFHx4, whose M2 holds only a short SE pin and two obstructions, where SDFHx1 to x3
# block five or six of the row's M2 tracks over a third of their width. The reset synchronizers (DFFASRHQNx1) are
# left out: no scan flop has an asynchronous reset. swapMaster refuses masters with other pins, so each flop is
# rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(\w+)$} $master_name -> flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx4_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Swapped $swapped flip-flops to scan flip-flops"
