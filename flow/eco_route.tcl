# ==========================================================================
# eco_route.tcl: incremental route of the nets the ECO touched
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
load_design eco_5_spares.odb eco_1_start.sdc

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc say {text} {
    puts "ECO route: $text"
    puts $::report $text
}

# ==========================================================================
# Nets to route
# ==========================================================================

# The earlier stages mark each net whose pins changed or moved. A net with
# two or more pins and no wire is routed too, such as the nets of spare
# cells.
proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set before [dict create]
set touched {}
set unwired 0
foreach net [signal_nets] {
    dict set before [$net getName] [wire_signature $net]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[eco_marked $net eco_touched]} {
        lappend touched $net
    } elseif {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend touched $net
        incr unwired
    }
}
say "[llength $touched] nets to route, $unwired of them unmarked nets without a wire"

# ==========================================================================
# Route
# ==========================================================================

global_route -start_incremental
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/eco_6_route_drc.rpt
detailed_route -output_drc $drc_report \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# The router reports nets whose pins it found no access to. Their wires
# go too and the route runs once more.
set no_access {}
if {[file exists $drc_report]} {
    set file [open $drc_report]
    while {[gets $file line] >= 0} {
        if {[regexp {net:\s*(\S+)} $line -> name] && [regexp -nocase {access} $line]} {
            lappend no_access $name
        }
    }
    close $file
}
if {[llength $no_access] > 0} {
    say "[llength [lsort -unique $no_access]] nets without pin access, routed again"
    global_route -start_incremental
    foreach name [lsort -unique $no_access] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

# ==========================================================================
# Rerouted nets
# ==========================================================================

# A 1.0 net counts as rerouted when its wire differs in length or extent
# from before. Nets that the ECO made are counted apart.
set rerouted 0
set new_nets 0
set open_nets {}
foreach net [signal_nets] {
    set name [$net getName]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend open_nets $name
    }
    if {[eco_marked $net eco_added]} {
        incr new_nets
    } elseif {![dict exists $before $name] || [dict get $before $name] ne [wire_signature $net]} {
        incr rerouted
    }
}
say "$rerouted nets of 1.0 rerouted, $new_nets new nets routed"
set violations 0
if {[file exists $drc_report]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
}
say "$violations routing violations in $drc_report"
close $report
if {[llength $open_nets] > 0} {
    error "ECO route: [llength $open_nets] nets have no wire, such as [lindex $open_nets 0]"
}
if {$violations > 0} {
    error "ECO route: $violations routing violations"
}

orfs_write_db $::env(RESULTS_DIR)/eco_6_route.odb
puts "ECO ROUTE DONE"
