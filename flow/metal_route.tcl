# ==========================================================================
# metal_route.tcl: route of the touched nets with every other wire held
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] metal_common.tcl]
load_design metal_4_scan.odb metal_1_start.sdc

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set report [open $::env(METAL_REPORT) w]

proc say {text} {
    puts "metal route: $text"
    puts $::report $text
}

# ==========================================================================
# Held wires
# ==========================================================================

# The router moves neighbouring wires even when they are fixed. Every net
# that the ECO did not touch is therefore made special for the route: the
# router then reads its wire as fixed shapes and never rewrites it.
set touched {}
set held {}
set before [dict create]
foreach net [metal_signal_nets] {
    if {[metal_touched $net]} {
        lappend touched $net
    } elseif {[$net getWire] ne "NULL"} {
        lappend held $net
        dict set before [$net getName] [metal_wire_shapes $net]
    }
}
say "[llength $touched] touched nets to route, [llength $held] wired nets held"

# A spare's output pin had no wire, and the neighbours' wires over it,
# held as fixed, can leave the router no access point. Held nets with a
# Metal1, Via1 or Metal2 shape within a track of such a pin are released.
proc pin_window {iterm} {
    set box [$iterm getBBox]
    list [expr {[$box xMin] - 480}] [expr {[$box yMin] - 420}] [expr {[$box xMax] + 480}] [expr {[$box yMax] + 420}]
}

set windows {}
foreach net $touched {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match spare_control_* [[$iterm getInst] getName]]} {
            lappend windows [pin_window $iterm]
        }
    }
}
set released {}
foreach net $held {
    foreach shape [dict get $before [$net getName]] {
        lassign $shape name x_min y_min x_max y_max
        if {![regexp {^(Metal1|Metal2|Via1)} $name]} {
            continue
        }
        set hit 0
        foreach window $windows {
            lassign $window w_x_min w_y_min w_x_max w_y_max
            if {$x_min < $w_x_max && $x_max > $w_x_min && $y_min < $w_y_max && $y_max > $w_y_min} {
                set hit 1
                break
            }
        }
        if {$hit} {
            lappend released $net
            break
        }
    }
}
foreach net $released {
    metal_touch $net
    lappend touched $net
    set index [lsearch -exact $held $net]
    set held [lreplace $held $index $index]
    dict unset before [$net getName]
    say "  [$net getName] passes over a spare output and is released"
}
say "[llength $released] held nets released at spare outputs, [llength $touched] nets to route"

foreach net $held {
    $net setSpecial
}

# ==========================================================================
# Route
# ==========================================================================

set original [dict create]
foreach net $touched {
    dict set original [$net getName] [metal_wire_shapes $net]
}

# A net that lost a pin loses its wire, since the wire still reaches the
# old pin. A net that only gained pins keeps its wire, and the router adds
# the branches to the new pins. A released neighbour keeps its wire too,
# and the router moves only what blocks a spare's output.
set kept [dict create]
foreach net $touched {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    if {[eco_marked $net metal_lost]} {
        odb::dbWire_destroy [$net getWire]
    } else {
        dict set kept [$net getName] [metal_wire_shapes $net]
    }
}
say "[dict size $kept] touched nets keep their wires"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
set drc_report $::env(REPORTS_DIR)/metal_5_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# ==========================================================================
# Held wires back
# ==========================================================================

foreach net $held {
    $net clearSpecial
}

# ==========================================================================
# Checks
# ==========================================================================

# Every held wire is exactly as before, every touched net with two or more
# pins has a wire, and the router left no violation.
set moved {}
foreach net $held {
    if {[metal_wire_shapes $net] ne [dict get $before [$net getName]]} {
        lappend moved [$net getName]
    }
}
set open_nets {}
set layers [dict create]
foreach net $touched {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
    set used {}
    foreach shape [metal_wire_shapes $net] {
        dict incr layers [lindex $shape 0]
        lappend used [lindex $shape 0]
    }
    set note ""
    if {[dict exists $kept [$net getName]]} {
        set now [metal_wire_shapes $net]
        set lost 0
        foreach shape [dict get $kept [$net getName]] {
            if {[lsearch -exact $now $shape] < 0} {
                incr lost
            }
        }
        set note [expr {$lost ? ", $lost of its shapes rewired" : ", old wire kept"}]
    }
    say [format "  %-34s %2d pins  %s%s" [$net getName] $pins [lsort -unique $used] $note]
}
say "layers and vias of the routed nets: [lsort [dict keys $layers]]"

# A layer is changed where a touched net gained or lost a shape on it
set changed [dict create]
foreach net $touched {
    set now  [metal_wire_shapes $net]
    set then [dict get $original [$net getName]]
    foreach shape $now {
        if {[lsearch -exact $then $shape] < 0} {
            dict incr changed [lindex $shape 0]
        }
    }
    foreach shape $then {
        if {[lsearch -exact $now $shape] < 0} {
            dict incr changed [lindex $shape 0]
        }
    }
    set own {}
    foreach shape [concat $now $then] {
        if {[lsearch -exact $now $shape] < 0 || [lsearch -exact $then $shape] < 0} {
            lappend own [lindex $shape 0]
        }
    }
    if {[llength $own] > 0} {
        say [format "  %-34s changes %s" [$net getName] [lsort -unique $own]]
    }
}
foreach name [lsort [dict keys $changed]] {
    say [format "  %-10s %5d shapes added or removed" $name [dict get $changed $name]]
}
say "layers and vias changed: [lsort [dict keys $changed]]"
set violations 0
if {[file exists $drc_report]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
}
say "[llength $moved] held wires changed, [llength $open_nets] touched nets open, $violations routing violations"
close $report
if {[llength $moved] > 0} {
    error "metal route: held wires changed, such as [lindex $moved 0]"
}
if {[llength $open_nets] > 0} {
    error "metal route: [llength $open_nets] nets have no wire, such as [lindex $open_nets 0]"
}
if {$violations > 0} {
    error "metal route: $violations routing violations"
}

orfs_write_db $::env(RESULTS_DIR)/metal_5_route.odb
puts "METAL ROUTE DONE"
