# ==========================================================================
# global_congestion.tcl: global route of a finished layout for its overflow
# ==========================================================================

# The ECO routes its nets incrementally, and that route prints no final
# congestion table. This session routes the whole finished layout globally
# once more, with the flow's layers and capacity, and saves nothing, so
# that the register file report can read the overflow of the placement.
read_db $::env(STAGE_ODB)

# A net that already has wires is not routed again and counts no usage, so
# the signal and clock wires are taken off in this session first.
set taken 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
}
puts "wires taken off $taken nets"

set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2           $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3           $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(GRT_ADJUST_UPPER)

global_route -congestion_report_file $::env(CONGESTION_REPORT) -congestion_iterations 100 \
    -congestion_report_iter_step 5 -verbose
puts "GLOBAL CONGESTION DONE"
