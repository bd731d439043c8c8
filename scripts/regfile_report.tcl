# ==========================================================================
# regfile_report.tcl: register file region, congestion and path slack
# ==========================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
# A routed stage is timed on each corner's extracted wires when
# STAGE_SPEF_SLOW and STAGE_SPEF_FAST name them; otherwise the wires are
# estimated from placement.
if {[info exists ::env(STAGE_SPEF_SLOW)] && $::env(STAGE_SPEF_SLOW) ne ""} {
    read_spef -corner slow $::env(STAGE_SPEF_SLOW)
    read_spef -corner fast $::env(STAGE_SPEF_FAST)
    puts "Wires: extracted, $::env(STAGE_SPEF_SLOW) and $::env(STAGE_SPEF_FAST)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "Wires: estimated from placement"
}

set block    [ord::get_db_block]
set failures 0

proc fail {text} {
    upvar #0 failures failures
    puts "REGFILE FAIL: $text"
    incr failures
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

# ==========================================================================
# Region
# ==========================================================================

set region_name regfile_lane
set region ""
foreach candidate [$block getRegions] {
    if {[$candidate getName] eq $region_name} {
        set region $candidate
    }
}
# The clock tree stage removes the unit regions once placement is done, so
# a later stage takes the region from the placed stage's DEF (REGION_DEF),
# which must hold it in the database's units.
if {$region ne ""} {
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} {
        fail "region $region_name has [llength $boxes] boxes, not one"
        exit 1
    }
    set db_box [lindex $boxes 0]
    set box_dbu [list [$db_box xMin] [$db_box yMin] [$db_box xMax] [$db_box yMax]]
    set region_source "[$region getRegionType] in the database"
} elseif {[info exists ::env(REGION_DEF)] && $::env(REGION_DEF) ne ""} {
    set stream [open $::env(REGION_DEF)]
    set def_text [read $stream]
    close $stream
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $def_text -> def_units] ||
        $def_units != [$block getDefUnits]} {
        fail "$::env(REGION_DEF) has no distance units equal to the database's"
        exit 1
    }
    if {![regexp "\n\\s*- $region_name \\( (\\d+) (\\d+) \\) \\( (\\d+) (\\d+) \\)" \
              $def_text -> x0 y0 x1 y1]} {
        fail "$::env(REGION_DEF) holds no region $region_name"
        exit 1
    }
    set box_dbu [list $x0 $y0 $x1 $y1]
    set region_source "from $::env(REGION_DEF)"
} else {
    fail "the floorplan sets no region $region_name"
    exit 1
}
lassign $box_dbu box_x0 box_y0 box_x1 box_y1
set region_box [list [um $box_x0] [um $box_y0] [um $box_x1] [um $box_y1]]
puts [format "Region %s (%s): (%.2f %.2f) (%.2f %.2f) um" $region_name $region_source {*}$region_box]

# Placed cells of the register files and lanes
set count   0
set outside 0
set low_x  1e30
set low_y  1e30
set high_x -1e30
set high_y -1e30
foreach inst [$block getInsts] {
    if {![regexp {^u_(regfile|lane)(_\d+)?\.} [$inst getName]]} {
        continue
    }
    set cell [$inst getBBox]
    set low_x  [expr {min($low_x,  [um [$cell xMin]])}]
    set low_y  [expr {min($low_y,  [um [$cell yMin]])}]
    set high_x [expr {max($high_x, [um [$cell xMax]])}]
    set high_y [expr {max($high_y, [um [$cell yMax]])}]
    if {[$cell xMin] < $box_x0 || [$cell yMin] < $box_y0 ||
        [$cell xMax] > $box_x1 || [$cell yMax] > $box_y1} {
        incr outside
    }
    incr count
}
if {$count == 0} {
    fail "no cells of u_regfile or u_lane"
    exit 1
}
puts [format "Cells of u_regfile* and u_lane*: %d, placed in (%.2f %.2f) (%.2f %.2f) um, %d outside the region" \
          $count $low_x $low_y $high_x $high_y $outside]

# ==========================================================================
# Congestion
# ==========================================================================

# The router's log must hold its final congestion table, whose total of 0
# means no overflow inside the region either. Otherwise each marker of the
# router's congestion report that overlaps the region adds its overflow.
set router_log $::env(GRT_LOG)
set report     $::env(CONGESTION_REPORT)
set total ""
if {![file exists $router_log]} {
    fail "no global routing log $router_log: the database is not globally routed"
} else {
    set stream [open $router_log]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> overflow]} {
            set total $overflow
        }
    }
    close $stream
    if {$total eq ""} {
        fail "no final congestion table in $router_log"
    }
}

# The router writes at most 20,000 markers. With that many, a region that
# shows none is undecided and fails.
set marker_cap 20000
set region_overflow ""
set markers 0
set inside 0
if {[file exists $report] && [file size $report] > 0} {
    set region_overflow 0
    set overflow ""
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "violation type:*" $line] || [string match "srcs:*" $line]} {
            continue
        }
        if {[regexp {^comment: capacity:\d+ usage:\d+ congestion:(\d+)$} $line -> value]} {
            set overflow $value
        } elseif {[regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer} \
                       $line -> x1 y1 x2 y2]} {
            if {$overflow eq ""} {
                fail "a marker without overflow in $report"
                continue
            }
            incr markers
            lassign $region_box left bottom right top
            if {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top} {
                incr region_overflow $overflow
                incr inside
            }
            set overflow ""
        } else {
            fail "unparsed line in $report: $line"
        }
    }
    close $stream
    if {$region_overflow == 0 && $markers >= $marker_cap} {
        fail "$markers markers, none in the region, and the report may be cut off"
    }
} elseif {$total ne "" && $total == 0} {
    set region_overflow 0
} elseif {$total ne ""} {
    fail "the router reports an overflow of $total but $report is missing or empty"
}

if {$region_overflow ne ""} {
    puts [format "Global routing overflow: %s in the design, %d in the region (%d of %d markers)" \
              [expr {$total eq "" ? "unknown" : $total}] $region_overflow $inside $markers]
    if {$region_overflow > 0} {
        fail "overflow of $region_overflow inside region $region_name"
    }
}

# ==========================================================================
# Paths
# ==========================================================================

# The clock tree, where there is one, is timed as built.
set root_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]] \
                    -filter "direction == input"]]
if {$root_loads <= 8} {
    set_propagated_clock [all_clocks]
    puts "Clocks propagated"
} else {
    puts "No clock tree: clocks are ideal"
}

set entry_clocks  {}
set entry_data    {}
set lane_operands {}
set store_mask    {}
set write_sources {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set clock [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    set data  [get_pins -quiet -of_objects $cell -filter "name == D"]
    if {[regexp {^u_regfile(_\d+)?\.g_entry} $name]} {
        lappend entry_clocks $clock
        lappend entry_data   $data
    } elseif {[regexp {^u_lane(_\d+)?\.operand_} $name]} {
        lappend lane_operands $data
        lappend write_sources $clock
    } elseif {[regexp {^u_lane(_\d+)?\.} $name]} {
        lappend write_sources $clock
    } elseif {[regexp {^u_(store_path|mask)\.} $name]} {
        lappend store_mask $data
    } elseif {[regexp {^u_load_path\.} $name]} {
        lappend write_sources $clock
    }
}

set path_sets [list \
    "Read, entries to lane operands"        $entry_clocks  $lane_operands \
    "Read, entries to store and mask"       $entry_clocks  $store_mask \
    "Write-back, lane and load to entries"  $write_sources $entry_data]

proc worst_slack {from to delay corner} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner \
                  -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return ""
    }
    get_property [lindex $ends 0] slack
}

puts ""
puts [format "%-38s %6s %6s %9s %9s %9s %9s" Paths Starts Ends "Setup(s)" "Hold(s)" "Setup(f)" "Hold(f)"]
foreach {title from to} $path_sets {
    if {[llength $from] == 0 || [llength $to] == 0} {
        fail "no registers for '$title'"
        continue
    }
    set row [format "%-38s %6d %6d" $title [llength $from] [llength $to]]
    foreach {corner delay} {slow max slow min fast max fast min} {
        set slack [worst_slack $from $to $delay $corner]
        if {$slack eq ""} {
            fail "no $delay path for '$title' at the $corner corner"
            append row [format " %9s" none]
        } else {
            append row [format " %9.3f" $slack]
        }
    }
    puts $row
}

puts ""
if {$failures == 0} {
    puts "REGFILE REPORT PASS"
} else {
    puts "REGFILE REPORT FAIL: $failures failures"
    exit 1
}
