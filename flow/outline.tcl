# ==========================================================================
# outline.tcl: die and core from the scan netlist's area
# ==========================================================================

set utilization 0.53
set aspect      1.6
set least_inset 20.0

set block [ord::get_db_block]
set db    [ord::get_db]

# ==========================================================================
# Measured area
# ==========================================================================

# The flops are swapped for their scan twins right after this step, so each
# flop counts with its twin's area. The floorplan step also gives every pin
# on a tie net a tie cell of its own, and those count too.
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} $name -> flop]} {
        set master [$db findMaster sg13g2_s$flop]
    }
    set copies 1
    if {[string match sg13g2_tie* $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set copies [expr {max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
            }
        }
    }
    set cell_area [expr {$cell_area + $copies * [master_area $master]}]
}

# ==========================================================================
# Outline
# ==========================================================================

foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# The core snaps to whole sites and rows counted from the die origin, so the
# inset is the least whole number of sites (0.48 um) and rows (3.78 um) that
# reaches 20 um: 20.16 um to the west and east, 22.68 um to the south and
# north.
set inset_x [expr {ceil($least_inset / $site_width) * $site_width}]
set inset_y [expr {ceil($least_inset / $row_height) * $row_height}]

# The die is 1.6 times as wide as it is high, so with die height h the core
# is (aspect h - 2 inset_x) (h - 2 inset_y).
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect
set b [expr {-2.0 * ($inset_x + $aspect * $inset_y)}]
set c [expr {4.0 * $inset_x * $inset_y - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set rows        [expr {int(ceil(($die_height - 2.0 * $inset_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $inset_y}]
set sites       [expr {int(round(($aspect * $die_height - 2.0 * $inset_x) / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2.0 * $inset_x}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset_x $inset_y \
                          [expr {$inset_x + $core_width}] [expr {$inset_y + $core_height}]]

# A later release of the same block keeps the outline that chip integration
# holds, whatever its cells add up to.
if {[info exists ::env(FIXED_DIE_AREA)] && $::env(FIXED_DIE_AREA) ne ""} {
    set ::env(DIE_AREA)  $::env(FIXED_DIE_AREA)
    set ::env(CORE_AREA) $::env(FIXED_CORE_AREA)
    lassign $::env(CORE_AREA) left bottom right top
    set core_width  [expr {$right - $left}]
    set core_height [expr {$top - $bottom}]
    lassign $::env(DIE_AREA) - - die_width die_height
}

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um, utilization %.2f%%" \
          $cell_area $macro_area $core_width $core_height $die_width $die_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
