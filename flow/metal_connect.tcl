# ==========================================================================
# metal_connect.tcl: spare pins and moved pins wired by the mapping table
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] metal_common.tcl]
load_design metal_2_cut.odb metal_1_start.sdc

set block  [ord::get_db_block]
set rows   [metal_table $::env(METAL_TABLE)]
set report [open $::env(METAL_REPORT) w]

proc say {text} {
    puts "metal connect: $text"
    puts $::report $text
}

# ==========================================================================
# Connections
# ==========================================================================

# A net named spare_control_* is made by this stage, and any other net
# must exist. A moved pin leaves its old net, which is routed again too.
set new_nets 0
foreach row $rows {
    lassign $row kind name pin net_name
    set inst  [metal_find_inst $name]
    set iterm [metal_find_iterm $inst $pin]
    set net   [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match spare_control_* $net_name]} {
            error "metal connect: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
        eco_mark $net metal_added
        incr new_nets
    } elseif {[string match spare_control_* $net_name] && ![eco_marked $net metal_added]} {
        error "metal connect: $net_name exists before this stage"
    }
    set old [$iterm getNet]
    if {$kind eq "spare" && $old ne "NULL"} {
        error "metal connect: $name/$pin is still on [$old getName]"
    }
    if {$kind eq "moved"} {
        if {$old eq "NULL"} {
            error "metal connect: $name/$pin has no net to leave"
        }
        metal_touch $old
        eco_mark $old metal_lost
        say "$name/$pin moves from [$old getName] to $net_name"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
    metal_touch $net
}
say "[llength $rows] pins wired, $new_nets new nets"

# ==========================================================================
# Checks
# ==========================================================================

# Each touched net has one driver and at most the kit's fanout of loads
set faults 0
foreach net [$block getNets] {
    if {![metal_touched $net]} {
        continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        incr drivers [$iterm isOutputSignal]
    }
    incr drivers [llength [$net getBTerms]]
    set loads [eco_sinks $net]
    if {$drivers != 1 || $loads > $::eco_fanout_limit || ($loads == 0 && ![metal_is_tie_net $net])} {
        say "FAULT [$net getName]: $drivers drivers, $loads loads"
        incr faults
    }
    say [format "  %-34s %d loads%s" [$net getName] $loads [expr {[eco_marked $net metal_added] ? ", new" : ""}]]
}
close $report
if {$faults > 0} {
    error "metal connect: $faults nets with a wrong driver or load count"
}

orfs_write_db $::env(RESULTS_DIR)/metal_3_connect.odb
puts "METAL CONNECT DONE"
