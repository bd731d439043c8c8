# ==========================================================================
# metal_antenna.tcl: antenna check of the routed ECO and final save
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] metal_common.tcl]
load_design metal_5_route.odb metal_1_start.sdc

set report [open $::env(METAL_REPORT) w]

proc say {text} {
    puts "metal antenna: $text"
    puts $::report $text
}

# A diode would be a new base-layer cell, so this stage adds none. It
# stops on any violation, which would have to be mended in the wiring.
set antenna_report $::env(REPORTS_DIR)/metal_6_antenna.rpt
set violations [check_antennas -report_file $antenna_report]
say "$violations nets break the antenna rules (check_antennas, report $antenna_report)"
close $report
if {$violations ne "0"} {
    error "metal antenna: $violations nets break the antenna rules"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "METAL ANTENNA DONE"
