# ==========================================================================
# eco_place.tcl: new cells placed in the gaps of the locked 1.0 layout
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
load_design eco_3_scan.odb eco_1_start.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set report [open $::env(ECO_REPORT) w]

proc say {text} {
    puts "ECO place: $text"
    puts $::report $text
}

# ==========================================================================
# Fillers and 1.0 cells
# ==========================================================================

# Every filler is taken out so that the placer sees the gaps, and put back
# afterwards under its own name where no new cell landed.
set fillers {}
set new_cells {}
set held {}
foreach inst [$block getInsts] {
    set master [eco_master $inst]
    if {[string match sg13g2_fill_* $master]} {
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    } elseif {[eco_marked $inst eco_added]} {
        lappend new_cells $inst
    } else {
        lappend held [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
    }
}
foreach entry $fillers {
    odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}
say "[llength $fillers] fillers taken out, [llength $new_cells] new cells to place"

foreach entry $held {
    set inst [lindex $entry 0]
    if {[$inst isPlaced] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}

# ==========================================================================
# Placement
# ==========================================================================

set planned [dict create]
foreach inst $new_cells {
    dict set planned [$inst getName] [eco_centre $inst]
}

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

set total 0
set worst 0
set worst_name ""
foreach inst $new_cells {
    set distance [eco_distance [dict get $planned [$inst getName]] [eco_centre $inst]]
    set total [expr {$total + $distance}]
    if {$distance > $worst} {
        set worst $distance
        set worst_name [$inst getName]
    }
}
say [format "new cells %.1f um from their planned places on average, at most %.1f um (%s)" \
         [ord::dbu_to_microns [expr {$total / max(1, [llength $new_cells])}]] \
         [ord::dbu_to_microns $worst] $worst_name]

# ==========================================================================
# Fillers back
# ==========================================================================

# A filler comes back unless a new cell covers part of it. The gaps that a
# removed filler leaves beside a new cell are filled after the repair.
set site_rows [dict create]
foreach inst $new_cells {
    set box [$inst getBBox]
    dict lappend site_rows [$box yMin] [list [$box xMin] [$box xMax]]
}

set restored 0
set removed {}
foreach entry $fillers {
    lassign $entry name master_name x y orient status
    set master [$db findMaster $master_name]
    set x_end  [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $site_rows $y]} {
        foreach span [dict get $site_rows $y] {
            if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
                set covered 1
                break
            }
        }
    }
    if {$covered} {
        lappend removed [list $name $master_name $x $y]
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
say "$restored fillers put back, [llength $removed] removed under new cells"

# ==========================================================================
# 1.0 status and checks
# ==========================================================================

set moved 0
foreach entry $held {
    lassign $entry inst status x y
    $inst setPlacementStatus $status
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
        say "1.0 cell moved: [$inst getName]"
        incr moved
    }
}
if {$moved > 0} {
    error "ECO place: $moved cells of 1.0 moved"
}

global_connect
check_placement -verbose

say "Fillers removed"
foreach entry $removed {
    say [format "  %-24s %-14s %9.2f %9.2f" [lindex $entry 0] [lindex $entry 1] \
             [ord::dbu_to_microns [lindex $entry 2]] [ord::dbu_to_microns [lindex $entry 3]]]
}
close $report

orfs_write_db $::env(RESULTS_DIR)/eco_4_place.odb
puts "ECO PLACE DONE"
