# ==========================================================================
# abstract_access.tcl: route a test die to every abstract pin
# ==========================================================================

set lef_file   $::env(ACCESS_LEF)
set output_dir $::env(ACCESS_DIR)
set start      [clock milliseconds]

# ==========================================================================
# Views
# ==========================================================================

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $lef_file

set db     [ord::get_db]
set master [$db findMaster fkf]
if {$master eq "NULL"} {
    error "no MACRO fkf in $lef_file"
}

# Signal pins counted in the text, so that a pin the reader drops still
# counts. A pin without a USE line is a signal.
set stream [open $lef_file]
set lef_lines [split [read $stream] \n]
close $stream
set pin_use {}
foreach line $lef_lines {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        dict set pin_use $name SIGNAL
    } elseif {[regexp {^    USE (\w+) ;$} $line -> use]} {
        dict set pin_use $name $use
    }
}
set lef_signals [llength [lsearch -all [dict values $pin_use] SIGNAL]]

# ==========================================================================
# Test die
# ==========================================================================

# The block sits in the die's north-east corner, with a margin on the two
# pin edges. The margin is a whole number of Metal2 and Metal3 pitches
# (0.48 and 0.42 um), so the block's pins stay on the die's tracks.
set margin [ord::microns_to_dbu 20.16]
set chip   [odb::dbChip_create $db [$db getTech]]
set block  [odb::dbBlock_create $chip abstract_access]
set die_width  [expr {[$master getWidth] + $margin}]
set die_height [expr {[$master getHeight] + $margin}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
source [file join [file dirname [info script]] tracks.tcl]

set macro [odb::dbInst_create $block $master u_fkf]
$macro setLocation $margin $margin
$macro setPlacementStatus FIRM

# ==========================================================================
# Pins and nets
# ==========================================================================

proc pin_shape {mterm} {
    lindex [[lindex [$mterm getMPins] 0] getGeometry] 0
}

# One die pin a block pin, on the die edge facing it, of the same layer
# and size but never under the layer's minimum width. The supply pins stay
# unconnected, because the chip's TopMetal2 grid lands on their straps. A
# pin on neither pin edge is brought to the nearer one, so that the router
# still has to reach it.
array set edge_count {west 0 south 0}
set inside {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name  [$mterm getName]
    set shape [pin_shape $mterm]
    set layer [[$shape getTechLayer] getName]

    set net   [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [$mterm getIoType]
    [$macro findITerm $name] connect $net

    set x [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2 + $margin}]]
    set y [ord::dbu_to_microns [expr {([$shape yMin] + [$shape yMax]) / 2 + $margin}]]
    if {[$shape xMin] == 0 || ([$shape yMin] > 0 && [$shape xMin] < [$shape yMin])} {
        set edge west
        set x 0
    } else {
        set edge south
        set y 0
    }
    if {[$shape xMin] > 0 && [$shape yMin] > 0} {
        lappend inside "$name to the $edge"
    }
    incr edge_count($edge)
    set minimum [[$shape getTechLayer] getWidth]
    set size    [list [ord::dbu_to_microns [expr {max([$shape getDX], $minimum)}]] \
                      [ord::dbu_to_microns [expr {max([$shape getDY], $minimum)}]]]
    lappend die_pins [list $name $layer $x $y $size]
}

# The pin placer needs the netlist linked, which a block built here is
# only once it is declared complete.
ord::design_created
foreach pin $die_pins {
    lassign $pin name layer x y size
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# ==========================================================================
# Routing
# ==========================================================================

# The chip routes Metal1 to TopMetal1 and keeps TopMetal2. The capacity
# kept back on each layer is the block flow's.
set_routing_layers -signal Metal1-TopMetal1
set_global_routing_layer_adjustment Metal1-TopMetal1 0.05
set_global_routing_layer_adjustment Metal2           $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3           $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(GRT_ADJUST_UPPER)

set failures   {}
set violations "not counted"
set route_start [clock milliseconds]

# A pin without an access point stops the router before any net is
# routed, so every net then counts as unrouted. A global route that ends
# in overflow is a failure too, but the detailed route still runs, so that
# its violations show where the nets fail.
if {[catch {pin_access}]} {
    lappend failures "pin access: a block pin has no access point, so no net was routed (route.log)"
} else {
    if {[catch {global_route -congestion_iterations 100 -verbose}]} {
        lappend failures "global route: ended in overflow or an error (route.log)"
        global_route -congestion_iterations 100 -verbose -allow_congestion
    }
    if {[catch {detailed_route -output_drc $output_dir/access_drc.rpt -verbose 1}]} {
        lappend failures "detailed route: stopped on an error (route.log)"
    } else {
        set violations [drt::detailed_route_num_drvs]
        set stream [open $output_dir/access_drc.rpt]
        set listed [regexp -all -line {^violation type:} [read $stream]]
        close $stream
        if {$listed != $violations} {
            lappend failures "$listed violations listed in access_drc.rpt, $violations counted"
        }
    }
}
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]

write_def $output_dir/access.def

# ==========================================================================
# Routed nets
# ==========================================================================

proc corners {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc overlaps {box piece} {
    expr {[$piece xMin] <= [lindex $box 2] && [$piece xMax] >= [lindex $box 0]
          && [$piece yMin] <= [lindex $box 3] && [$piece yMax] >= [lindex $box 1]}
}

# A net counts as routed when its wire lands on both the die pin and the
# block pin, on the pin layer.
set unrouted {}
set vias 0
foreach net [$block getNets] {
    set iterm     [lindex [$net getITerms] 0]
    set layer     [[[pin_shape [$iterm getMTerm]] getTechLayer] getName]
    set die_box   [corners [[$net get1stBTerm] getBBox]]
    set block_box [corners [$iterm getBBox]]

    set at_die   0
    set at_block 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths   [odb::dbWirePathItr]
        set path    [odb::dbWirePath]
        set segment [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $segment]} {
                set piece [$segment cget -shape]
                if {[$piece isVia]} {
                    incr vias
                    continue
                }
                set piece_layer [[$piece getTechLayer] getName]
                dict incr wire_length $piece_layer [$piece getLength]
                if {$piece_layer eq $layer} {
                    set at_die   [expr {$at_die || [overlaps $die_box $piece]}]
                    set at_block [expr {$at_block || [overlaps $block_box $piece]}]
                }
            }
        }
    }
    if {!($at_die && $at_block)} {
        lappend unrouted [$net getName]
    }
}

# ==========================================================================
# Report
# ==========================================================================

set nets   [llength [$block getNets]]
set pins   [llength [$block getBTerms]]
set routed [expr {$nets - [llength $unrouted]}]

if {$pins != $lef_signals} {
    lappend failures "$pins test-die pins for $lef_signals signal pins in the LEF"
}
if {[llength $unrouted] > 0} {
    lappend failures "[llength $unrouted] nets unrouted ([join [lrange $unrouted 0 4] {, }])"
}
if {$violations ne "not counted" && $violations > 0} {
    lappend failures "$violations routing violations after detailed route (access_drc.rpt)"
}

proc row {label value {unit ""}} {
    puts [string trimright [format "  %-32s %10s %s" $label $value $unit]]
}

puts ""
puts "Abstract access: $lef_file"
row "block" "[ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]]" um
row "test die" "[ord::dbu_to_microns $die_width] x [ord::dbu_to_microns $die_height]" um
row "margin, west and south" [ord::dbu_to_microns $margin] um
row "routing layers" "Metal1-TopMetal1"
row "signal pins in the LEF" $lef_signals
row "test-die pins" $pins "(west $edge_count(west), south $edge_count(south))"
foreach pin $inside {
    puts "  pin inside the outline, brought out: $pin"
}
row "nets" $nets
row "routed nets" $routed
row "unrouted nets" [llength $unrouted]
row "violations after detailed route" $violations
if {[info exists wire_length]} {
    foreach layer [lsort [dict keys $wire_length]] {
        row "wire on $layer" [format %.1f [ord::dbu_to_microns [dict get $wire_length $layer]]] um
    }
}
row "vias" $vias
row "routing time" [format %.2f $route_seconds] s
row "whole run" [format %.2f [expr {([clock milliseconds] - $start) / 1000.0}]] s
foreach failure $failures {
    puts "ACCESS FAIL: $failure"
}
if {[llength $failures] > 0} {
    puts "ACCESS CHECK FAIL: [llength $failures] failures"
    exit 1
}
puts "ACCESS CHECK PASS: all $nets pins reached from the die edge without a violation"
