# ==========================================================================
# eco_repair.tcl: repair of the new nets, antennas, fill and final save
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
load_design eco_6_route.odb eco_1_start.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set stem  $::env(RESULTS_DIR)/6_1_fill
set report [open $::env(ECO_REPORT) w]

proc say {text} {
    puts "ECO repair: $text"
    puts $::report $text
}

# Port budgets that follow the layout's own clock arrivals (release 3.0)
# are measured once the wires are extracted, below. Read before that, on
# unextracted wires, they came out 0.6 ns tight on res_ready.
set ::clock_tree_built 1
if {![info exists ::env(ECO_SDC_ON_EXTRACTION)]} {
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
}
eco_restore_resistances $::env(TECH_LEF)

# ==========================================================================
# What the repair may change
# ==========================================================================

# Every 1.0 cell and net is held, so that the repair can only size new
# cells and buffer new nets. The holds of 1.0 are put back at the end.
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {![eco_marked $inst eco_added] && ![string match sg13g2_fill_* [eco_master $inst]]} {
        if {![$inst isDoNotTouch]} {
            lappend held_cells $inst
            $inst setDoNotTouch 1
        }
    }
}
foreach net [$block getNets] {
    if {![eco_marked $net eco_added] && ![$net isDoNotTouch] && ![$net isSpecial]
        && [$net getSigType] ni {POWER GROUND}} {
        lappend held_nets $net
        $net setDoNotTouch 1
    }
}
say "[llength $held_cells] cells and [llength $held_nets] nets of 1.0 held for the repair"

# ==========================================================================
# Repair rounds
# ==========================================================================

# A round buffers and sizes in an incremental route session, places the new
# buffers in the gaps with the 1.0 cells locked, and routes what changed.
# Slew and capacitance limits are aimed 15% short, as in the 1.0 repair.
set setup_margin [expr {[info exists ::env(ECO_REPAIR_SETUP_MARGIN)] ? $::env(ECO_REPAIR_SETUP_MARGIN) : 0.05}]
set limit_margin 15
set buffers_before [llength [eco_added_insts]]

proc round {name body} {
    set known [known_names]
    global_route -start_incremental
    uplevel 1 $body
    set count [mark_new $known]
    set fillers [eco_take_fillers]
    set held [eco_lock_held]
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    set moved [eco_release $held]
    if {[llength $moved] > 0} {
        error "ECO repair: [llength $moved] cells of 1.0 moved in the $name round, such as [lindex $moved 0]"
    }
    lappend ::fillers_removed {*}[eco_put_back_fillers $fillers]
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_7_${name}_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    return $count
}

# Cells that repair_timing adds carry no mark, so each round marks what is
# new since the last one.
proc mark_new {known} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $known [$inst getName]] && ![string match sg13g2_fill_* [eco_master $inst]]} {
            eco_mark $inst eco_added
            incr count
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    eco_touch [$iterm getNet]
                }
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $known "net:[$net getName]"]} {
            eco_mark $net eco_added
        }
    }
    return $count
}

proc known_names {} {
    set known [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set known [$inst getName] 1
    }
    foreach net [[ord::get_db_block] getNets] {
        dict set known "net:[$net getName]" 1
    }
    return $known
}

set fillers_removed {}
eco_extract $stem
if {[info exists ::env(ECO_SDC_ON_EXTRACTION)]} {
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
}
set timing [eco_timing before func]

set count [round func {
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp -skip_placing_again \
        -copy_registers off
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
}]
say "func round: $count cells added"
eco_extract $stem
lappend timing {*}[eco_timing after func]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The functional SDC is the one that the later stages read, so it is saved
# before the shift constraints take its place.
orfs_write_sdc $stem.sdc

read_sdc -mode shift $::env(SHIFT_SDC)
eco_read_spef $stem
lappend timing {*}[eco_timing before shift]
set shift_hold_margin [expr {[info exists ::env(ECO_SHIFT_HOLD_MARGIN)] ? $::env(ECO_SHIFT_HOLD_MARGIN) : $::env(SHIFT_HOLD_MARGIN)}]
set count [round shift {
    repair_timing -hold -hold_margin $shift_hold_margin -skip_cell_moves -skip_placing_again
}]
say "shift round: $count cells added"
eco_extract $stem
lappend timing {*}[eco_timing after shift]

# ==========================================================================
# Antennas
# ==========================================================================

# Rerouted long nets can break the antenna rules again, so the check and
# its repair run up to three times.
for {set pass 1} {$pass <= 3} {incr pass} {
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_7_antennas_$pass.log]
    say "antenna check $pass: $violations nets over the rules"
    if {$violations == 0} {
        break
    }
    set count [round antenna$pass {
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    }]
    say "antenna round $pass: $count diodes added"
}
if {$violations > 0} {
    error "ECO repair: $violations antenna violations after three rounds"
}

# ==========================================================================
# Fill and save
# ==========================================================================

foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}

# New fillers close the gaps beside new cells under a prefix of their own.
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
check_placement
global_connect

set added [eco_added_insts]
set added_masters [dict create]
foreach inst $added {
    dict incr added_masters [eco_master $inst]
}
say "[expr {[llength $added] - $buffers_before}] cells added by the repair"
say "[llength $added] cells added in all by the ECO, fillers aside"
dict for {master count} $added_masters {
    say [format "  %5d %s" $count $master]
}
set new_fillers 0
foreach inst [$block getInsts] {
    if {[string match eco_fill_* [$inst getName]]} {
        incr new_fillers
    }
}
say "$new_fillers fillers added in the gaps, [llength $fillers_removed] more fillers removed under repair cells"
foreach entry $fillers_removed {
    say [format "  removed %-24s %-14s" [lindex $entry 0] [lindex $entry 1]]
}
say ""
say "Timing, extracted, both corners"
foreach line $timing {
    say $line
}
close $report

orfs_write_db $stem.odb
puts "ECO REPAIR DONE"
