# ==========================================================================
# eco.tcl: last repair on the routed layout, from extracted wires
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# ==========================================================================
# Kit resistances
# ==========================================================================

# The platform's wire values, which every stage loads for its estimates,
# also overwrite the layers' resistances in the database, vias at 2 ohm in
# place of the kit's 20. The layers take the technology LEF's values back
# before extraction. With these and the corner scales below, the ECO read a
# routed layout 0.07 ns worse than sign-off, where it had read 0.53 ns
# better.
proc restore_resistances {lef} {
    set tech [ord::get_db_tech]
    set file [open $lef]
    set layer ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set found 0
        } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && !$found && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            puts "ECO: $layer takes $ohms ohm from the technology LEF"
            set found 1
        }
    }
    close $file
}

restore_resistances $::env(TECH_LEF)

# ==========================================================================
# Extracted timing
# ==========================================================================

# The extracted wires reach the timer through SPEF files, one a corner.
# Sign-off reads the slow corner at 1.12 times the extracted capacitance and
# the fast corner at 0.88, so the ECO does the same by the files' unit.
set corner_scales {slow 1.12 fast 0.88}

proc extract_and_report {label} {
    set stem $::env(RESULTS_DIR)/6_1_fill
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stem.spef
    foreach {corner scale} $::corner_scales {
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $stem.spef > $stem.$corner.spef
        read_spef -corner $corner $stem.$corner.spef
    }
    puts "ECO: timing $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

define_process_corner -ext_model_index 0 X
extract_and_report "before the ECO"

# ==========================================================================
# Repair round
# ==========================================================================

# Slew and capacitance limits are aimed 15% short, so that nets that the
# repair estimates before the next extraction still pass. A layout may ask
# for a larger setup margin where sign-off's extraction reads it worse.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set limit_margin 15

# A round runs only where extracted timing or a limit misses, because each
# detailed route of the whole block follows even for a few cells.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
puts [format "ECO: setup %.3f ns, hold %.3f ns, %d slew misses" $setup_slack $hold_slack $slew_misses]

if {$setup_slack < $setup_margin || $hold_slack < 0 || $slew_misses > 0} {
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    check_placement
    global_route -end_incremental

    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    extract_and_report "after the ECO"
}

# The later stages read the functional SDC, so it is written before the
# shift round below takes its place.
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ==========================================================================
# Shift-mode hold round
# ==========================================================================

# The chains' hold was repaired after the tree on placement wires. A scan_in
# port path came out 10 ps short at sign-off's fast corner on the first
# layout with the new chains, so the shift SDC is read once more on the
# extracted wires and any miss is repaired with the same margin.
set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_SDC)
foreach {corner scale} $::corner_scales {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.$corner.spef
}
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: shift mode hold %.3f ns" $shift_hold]

if {$shift_hold < $::env(SHIFT_HOLD_MARGIN)} {
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    check_placement
    global_route -end_incremental

    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_shift_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    extract_and_report "after the shift round"
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
