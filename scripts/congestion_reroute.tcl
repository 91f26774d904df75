read_db $::env(VCB_ODB)
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]

# Each routing layer keeps the fraction of its tracks that its adjustment leaves, times the scale. The run
# that must fail halves it.
set scale $::env(VCB_CAPACITY_SCALE)
for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set adjustment [$layer getLayerAdjustment]
  set_global_routing_layer_adjustment [$layer getName] [expr {1.0 - (1.0 - $adjustment) * $scale}]
}

# Two repair iterations, since at half capacity each of the flow's 30 takes minutes and overflow stays anyway.
global_route -congestion_iterations 2 -verbose -allow_congestion \
  -congestion_report_file $::env(VCB_CONGESTION_REPORT)
write_db $::env(VCB_ROUTED_ODB)
