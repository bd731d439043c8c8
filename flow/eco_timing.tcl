# ==========================================================================
# eco_timing.tcl: timing of one ECO stage in one mode
# ==========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_STAGE).odb

set ::clock_tree_built 1
read_sdc $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]

# Before the route the changed nets still carry their 1.0 wires, cut or
# shorted by the patch, and the extractor keeps no parasitics for a layout
# with such faults (4,118 of them after the patch). Those stages are timed
# on wires estimated from placement instead.
if {$::env(ECO_UNROUTED)} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "ECO timing: wires estimated from placement"
} else {
    eco_restore_resistances $::env(TECH_LEF)
    eco_extract $::env(OBJECTS_DIR)/$::env(ECO_STAGE)_$::env(ECO_MODE)
}

set file [open $::env(ECO_TIMING_OUT) w]
foreach line [eco_timing $::env(ECO_STAGE) $::env(ECO_MODE)] {
    puts $file $line
}
close $file
puts "ECO TIMING DONE"
