# ==========================================================================
# repair_setup.tcl: scan restitch and setup repair after placement
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# The first chains and scan_en tree were built on a plain placement, which
# the timing-driven placement then left behind. Both are built again on the
# detailed places before the setup repair.
source [file join [file dirname [file normalize [info script]]] scan_chains.tcl]

# The new buffers are legalized before the repair, which places its own
# buffers only on free sites.
set_placement_padding -global -left 0 -right 0
detailed_placement

# Only setup is repaired here. Hold waits for the clock tree, because every
# clock is still ideal and the SRAM inputs get their hold from the early SRAM
# clock, so hold buffers put in now would only cost setup later.
estimate_parasitics -placement

# With HOLD_PORT_BUFFERS_FIRST set, a buffer that is the only load of an
# input port is held before the repair as well: at 6.66 ns the repair took
# out rst_n's buffer to shorten the reset's bounded path (v3-9), and every
# switching port needs a buffer.
if {[info exists ::env(HOLD_PORT_BUFFERS_FIRST)] && $::env(HOLD_PORT_BUFFERS_FIRST)} {
    set held 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "Input port buffers held before the repair: $held"
}

repair_timing -setup -repair_tns 100

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Every port keeps its buffer. The repair after the clock tree rebuilt the
# cone behind hwdata[0] and took its input buffer with it, so the port
# buffers are fixed from here on.
set port_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(input|output)\d+$} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            $inst setDoNotTouch 1
            incr port_buffers
            break
        }
    }
}
puts "Port buffers held: $port_buffers"

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
