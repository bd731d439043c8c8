# ==========================================================================
# congest_route.tcl: global route with most tracks blocked
# ==========================================================================

# Nine tenths of every routing layer is taken away, so the router must
# leave overflow in the dense register file region.
read_db $::env(STAGE_ODB)
set_global_routing_layer_adjustment Metal2-TopMetal1 0.9
set_routing_layers -signal Metal2-TopMetal1
global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION_REPORT)
write_db $::env(CONGESTED_ODB)
