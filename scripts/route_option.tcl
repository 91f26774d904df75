# Global route of a tree-step database (VCB_ODB) with the platform's layer settings and extra options of the
# router (VCB_ROUTE_OPTIONS, for example -resistance_aware or -use_cugr), written to VCB_ROUTED_ODB for
# scripts/check_congestion.tcl.
read_liberty [lindex [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*] 0]
read_db $::env(VCB_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
pin_access
global_route -congestion_iterations 30 {*}[expr {[info exists ::env(VCB_ROUTE_OPTIONS)] ? $::env(VCB_ROUTE_OPTIONS) : ""}]
write_db $::env(VCB_ROUTED_ODB)
