# ==========================================================================
# metal_cut.tcl: used spare inputs cut from their tie nets
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] metal_common.tcl]
load_design metal_1_start.odb metal_1_start.sdc

set block  [ord::get_db_block]
set rows   [metal_table $::env(METAL_TABLE)]
set report [open $::env(METAL_REPORT) w]

proc say {text} {
    puts "metal cut: $text"
    puts $::report $text
}

# ==========================================================================
# Used spares
# ==========================================================================

# Every input of a used spare leaves its tie, the flops' scan and reset
# pins included, which the scan stage wires again. A used cell must be a
# spare whose inputs all sit on tie nets and whose output is open.
set cut 0
set tie_loads [dict create]
foreach name [metal_used_spares $rows] {
    if {![string match spare_control_* $name]} {
        error "metal cut: $name is no spare of the control cluster"
    }
    set inst [metal_find_inst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                error "metal cut: $name/[[$iterm getMTerm] getName] already drives [$net getName]"
            }
            continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        if {$net eq "NULL" || ![metal_is_tie_net $net]} {
            error "metal cut: $name/[[$iterm getMTerm] getName] is not on a tie net"
        }
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
        metal_touch $net
        eco_mark $net metal_lost
        dict incr tie_loads [$net getName]
        incr cut
    }
}
say "[llength [metal_used_spares $rows]] spares used, $cut inputs cut from their ties"
dict for {name count} $tie_loads {
    set net [$block findNet $name]
    say [format "  %-28s %d inputs cut, %d left" $name $count [expr {[eco_sinks $net]}]]
}
close $report

orfs_write_db $::env(RESULTS_DIR)/metal_2_cut.odb
puts "METAL CUT DONE"
