set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# complement of the scan enable, for the muxes' data side
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
set scan_enable_n [odb::dbNet_create $block scan_en_n]
set inverter [odb::dbInst_create $block $inverter_master scan_en_inverter]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $scan_enable_n

# Each DFFHQNx1 to x3 keeps its master and gets a scan mux of its own in front of D: an AO22x1 named after the flop,
# A1 the functional data and A2 the complement of scan_en, B1 the scan input and B2 scan_en. The flop has no M2
# shape but three obstructions and the AO22 only M1 pins, where SDFHx1 blocks five of the row's M2 tracks. The reset
# synchronizers (DFFASRHQNx1) are left out.
set mux_master [$db findMaster AO22x1_ASAP7_75t_L]
set muxed 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_\w+$} $master_name]} {
    continue
  }
  set name [$inst getName]
  set data_pin [$inst findITerm D]
  set data [$data_pin getNet]
  set mux [odb::dbInst_create $block $mux_master "${name}_scan_mux"]
  set muxed_data [odb::dbNet_create $block "${name}_scan_d"]
  $data_pin disconnect
  if {$data ne "NULL"} {
    [$mux findITerm A1] connect $data
  }
  [$mux findITerm A2] connect $scan_enable_n
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y] connect $muxed_data
  $data_pin connect $muxed_data
  incr muxed
}

puts "Gave $muxed flip-flops a scan mux"
