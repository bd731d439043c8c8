# ==========================================================================
# floorplan.tcl: SRAM placement, keep-outs and unit regions
# ==========================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# ==========================================================================
# SRAMs
# ==========================================================================

set clearance    4.0
set back_to_back 10.0
set channel      100.0

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {(u_wm[0-3]|u_ib_[ab][01])(\.|/|$)} [$inst getName] -> role]} {
        error "Floorplan: macro [$inst getName] has no role in the floorplan"
    }
    dict set macros $role $inst
}
if {[dict size $macros] != 8} {
    error "Floorplan: found [dict size $macros] of the eight SRAMs"
}

set master        [[dict get $macros u_wm0] getMaster]
set macro_width   [um [$master getWidth]]
set macro_height  [um [$master getHeight]]

# The north row holds u_wm0 and u_wm1. Below u_wm1 the east column holds
# back-to-back pairs. The upper macro of each pair is mirrored to face the
# channel above it and the lower one faces the channel below, which leaves
# u_ib_a1 facing the south band.
set column_left [expr {$core_width - $clearance - $macro_width}]
set north_row   [expr {$core_height - $clearance - $macro_height}]

set placement [dict create \
    u_wm0   [list [expr {$column_left - $back_to_back - $macro_width}] $north_row R0] \
    u_wm1   [list $column_left $north_row R0]]
set bottom $north_row
foreach {upper lower} {u_wm2 u_wm3 u_ib_b0 u_ib_b1 u_ib_a0 u_ib_a1} {
    set upper_y [expr {$bottom - $channel - $macro_height}]
    set lower_y [expr {$upper_y - $back_to_back - $macro_height}]
    dict set placement $upper [list $column_left $upper_y MX]
    dict set placement $lower [list $column_left $lower_y R0]
    set bottom $lower_y
}
if {$bottom < 0} {
    error "Floorplan: the SRAM column runs [format %.2f [expr {-$bottom}]] um below the core"
}

dict for {role spot} $placement {
    lassign $spot x y orientation
    set inst [dict get $macros $role]
    $inst setOrient $orientation
    $inst setLocation [dbu [expr {$core_left + $x}]] [dbu [expr {$core_bottom + $y}]]
    $inst setPlacementStatus FIRM
    puts [format "Floorplan: %-8s %-2s at (W - %.2f, H - %.2f)" $role $orientation \
              [expr {$core_width - $x}] [expr {$core_height - $y}]]
}

# ==========================================================================
# Keep-outs
# ==========================================================================

# Rows end 4 um short of every SRAM. That clears the strip along the core
# edge and keeps cells off the pins. The 2 um of row left in a back-to-back
# gap could hold no cell that the grid reaches, so such slivers go too.
set halo $clearance
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10

# ==========================================================================
# Unit regions
# ==========================================================================

# Each region is sized for its unit's cell area at the density below and
# placed from the core edges and the SRAM column.
set region_density 0.65

proc unit_area {block prefixes} {
    set area 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string match "$prefix*" $name]} {
                set master [$inst getMaster]
                set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
                break
            }
        }
    }
    return $area
}

proc add_region {block name prefixes box} {
    lassign $box left bottom right top
    set core [$block getCoreArea]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {[$core xMin] + [dbu $left]}]  [expr {[$core yMin] + [dbu $bottom]}] \
        [expr {[$core xMin] + [dbu $right]}] [expr {[$core yMin] + [dbu $top]}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        foreach prefix $prefixes {
            if {[string match "$prefix*" $inst_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "Floorplan: region $name matches no cell"
    }
    puts [format "Floorplan: region %-12s %5d cells in (%.1f %.1f) (%.1f %.1f)" \
              $name $members $left $bottom $right $top]
}

set logic_right [expr {$column_left - $halo}]
set logic_top   [expr {$north_row - $halo}]

# SRAM registers: each wrapper's registers sit in the channel or strip that
# its macro's pins face, so that the read data is captured at the pins. The
# strip under u_ib_a1 is 40 um high. The one under u_wm0 is 80 um: its
# buses run along it under the macro's edge, where strips of 40 and 60 um
# left a track too few on Metal3 in global routing.
set strip     40.0
set wm0_strip 80.0
proc macro_y {placement role} {
    lindex [dict get $placement $role] 1
}
set wm0_left     [lindex [dict get $placement u_wm0] 0]
set column_right [expr {$column_left + $macro_width}]

set sram_regions [dict create \
    sram_wm0 [list $wm0_left [expr {$logic_top - $wm0_strip}] [expr {$wm0_left + $macro_width}] $logic_top] \
    sram_c0  [list $column_left [expr {[macro_y $placement u_wm2] + $macro_height + $halo}] \
                   $column_right [expr {[macro_y $placement u_wm1] - $halo}]] \
    sram_c1  [list $column_left [expr {[macro_y $placement u_ib_b0] + $macro_height + $halo}] \
                   $column_right [expr {[macro_y $placement u_wm3] - $halo}]] \
    sram_c2  [list $column_left [expr {[macro_y $placement u_ib_a0] + $macro_height + $halo}] \
                   $column_right [expr {[macro_y $placement u_ib_b1] - $halo}]] \
    sram_a1  [list $column_left [expr {[macro_y $placement u_ib_a1] - $halo - $strip}] \
                   $column_right [expr {[macro_y $placement u_ib_a1] - $halo}]]]

set sram_prefixes [dict create \
    sram_wm0 u_work_memory.u_wm0. \
    sram_c0  {u_work_memory.u_wm1. u_work_memory.u_wm2.} \
    sram_c1  {u_work_memory.u_wm3. u_input_buffer.u_ib_b0.} \
    sram_c2  {u_input_buffer.u_ib_b1. u_input_buffer.u_ib_a0.} \
    sram_a1  u_input_buffer.u_ib_a1.]

# Register file and lane: the centre north, from a routing strip in front of
# the SRAM column down to a band left free over the control unit, at a
# density of their own. The flop file's four 64:1 read selects and the
# channel buses of C1 and C2 overflowed global routing at 0.65 against the
# column. The mask unit takes a strip on their west side over the full
# height, next to the sequencer and on the way to the egress unit's notch
# power header. As a strip along their top it drew its 256 header nets and
# its own wiring through the gap under u_wm0.
set control_height  200.0
set regfile_density $::env(REGFILE_DENSITY)
set mask_density    $::env(MASK_DENSITY)
set sram_strip      $::env(SRAM_ROUTING_STRIP)
set unit_top        [expr {$logic_top - $wm0_strip}]
set unit_bottom     [expr {$control_height + $::env(SOUTH_BAND)}]
set unit_height     [expr {$unit_top - $unit_bottom}]
set lane_right      [expr {$logic_right - $sram_strip}]
set lane_width      [expr {[unit_area $block {u_regfile u_lane}] / ($regfile_density * $unit_height)}]
set lane_left       [expr {$lane_right - $lane_width}]
set lane_bottom     $unit_bottom
set mask_width      [expr {[unit_area $block u_mask] / ($mask_density * $unit_height)}]
set mask_left       [expr {$lane_left - $mask_width}]

# Sequencer: west of the mask unit, over the same height.
set sequencer_width [expr {[unit_area $block u_sequencer] / ($region_density * $unit_height)}]

# Ingress and egress: along the west edge beside their pins, each over 45%
# of the core height, with the skid buffers of their streams.
set side_height   [expr {0.45 * $core_height}]
set ingress_width [expr {[unit_area $block {u_ingress u_win_port}] / ($region_density * $side_height)}]
set egress_width  [expr {[unit_area $block {u_egress u_res_port u_tail_port}] / ($region_density * $side_height)}]

# Control: on the south edge, centred under the AHB-Lite pins at 35% of the
# die width.
set control_width  [expr {[unit_area $block u_control] / ($region_density * $control_height)}]
set control_centre [expr {0.35 * [um [[$block getDieArea] dx]] - $core_left}]

set regions [dict create \
    regfile_lane [list $lane_left $unit_bottom $lane_right $unit_top] \
    mask         [list $mask_left $unit_bottom $lane_left $unit_top] \
    sequencer    [list [expr {$mask_left - $sequencer_width}] $unit_bottom $mask_left $unit_top] \
    ingress      [list 0.0 0.0 $ingress_width $side_height] \
    egress       [list 0.0 [expr {$core_height - $side_height}] $egress_width $core_height] \
    control      [list [expr {$control_centre - $control_width / 2}] 0.0 \
                       [expr {$control_centre + $control_width / 2}] $control_height]]

set prefixes [dict create \
    regfile_lane {u_regfile u_lane} \
    mask         u_mask \
    sequencer    u_sequencer \
    ingress      {u_ingress u_win_port} \
    egress       {u_egress u_res_port u_tail_port} \
    control      u_control]

set regions  [dict merge $regions $sram_regions]
set prefixes [dict merge $prefixes $sram_prefixes]

# Regions must not overlap, or the detailed placer has no legal place for
# the cells of both.
set names [dict keys $regions]
foreach first $names {
    lassign [dict get $regions $first] left bottom right top
    if {$left < 0 || $bottom < 0 || $right > $core_width || $top > $core_height} {
        error "Floorplan: region $first leaves the core"
    }
    foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
        lassign [dict get $regions $second] other_left other_bottom other_right other_top
        if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
            error "Floorplan: regions $first and $second overlap"
        }
    }
}

dict for {name box} $regions {
    add_region $block $name [dict get $prefixes $name] $box
}

# ==========================================================================
# Band under the SRAM column
# ==========================================================================

# Below the registers of u_ib_a1 no unit has a region, and the placer filled
# the band with the shared logic of both memories. Its nets to the wrappers
# in C0 to C2 then crossed the macros on TopMetal1, the only upright layer
# there, and overflowed it. The band takes no cells.
set band_top [expr {[macro_y $placement u_ib_a1] - $halo - $strip}]
odb::dbBlockage_create $block \
    [expr {[$core xMin] + [dbu $column_left]}] [$core yMin] \
    [$core xMax] [expr {[$core yMin] + [dbu $band_top]}]
puts [format "Floorplan: no cells under the SRAM column below y = %.1f um" $band_top]

# ==========================================================================
# Mouth under u_wm0
# ==========================================================================

# Where the register file meets the strip under u_wm0, the wrapper's buses
# turn down into the logic. On the 3.0 layout (v3-21) global routing left
# two gcell edges there over capacity on Metal3 and Metal5, at 15 to 30 um
# east of the macro's west edge and 5 to 35 um below the strip. With
# WM0_MOUTH set to a width and a depth in um, a soft blockage keeps the
# placer's cells out of that corner of the register file's region and lets
# repair buffers in.
if {[info exists ::env(WM0_MOUTH)]} {
    lassign $::env(WM0_MOUTH) mouth_width mouth_depth
    set blockage [odb::dbBlockage_create $block \
        [expr {[$core xMin] + [dbu $wm0_left]}] [expr {[$core yMin] + [dbu [expr {$unit_top - $mouth_depth}]]}] \
        [expr {[$core xMin] + [dbu [expr {$wm0_left + $mouth_width}]]}] [expr {[$core yMin] + [dbu $unit_top]}]]
    $blockage setSoft
    puts [format "Floorplan: mouth under u_wm0, %.1f by %.1f um at x = %.1f um" $mouth_width $mouth_depth $wm0_left]
}

# ==========================================================================
# Routing strip
# ==========================================================================

# The strip between the register file and the SRAM column carries the
# channel buses from north to south. A soft blockage keeps the placer's
# cells out of it and lets only repair buffers in.
if {$sram_strip > 0} {
    set blockage [odb::dbBlockage_create $block \
        [expr {[$core xMin] + [dbu $lane_right]}]  [expr {[$core yMin] + [dbu $unit_bottom]}] \
        [expr {[$core xMin] + [dbu $logic_right]}] [expr {[$core yMin] + [dbu $unit_top]}]]
    $blockage setSoft
    puts [format "Floorplan: routing strip %.1f um wide at x = %.1f um" $sram_strip $lane_right]
}
