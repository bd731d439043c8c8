# ==========================================================================
# pins.tcl: port placement on the west and south edges
# ==========================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc bus {name width} {
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# ==========================================================================
# Order
# ==========================================================================

# West edge from north to south, south edge from west to east. A dash marks
# a gap between interfaces.
set west [concat \
    res_valid res_ready res_last [bus res_data 64] - \
    tail_valid tail_ready tail_last [bus tail_data 64] - \
    clk rst_n - \
    win_valid win_ready win_last [bus win_data 64]]

set south [concat \
    hclk hresetn hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] \
    [bus hburst 3] [bus hprot 4] hmastlock [bus hwdata 32] hready \
    hreadyout [bus hrdata 32] hresp - \
    scan_en test_mode [bus scan_in 8] [bus scan_out 8]]

# ==========================================================================
# Spacing
# ==========================================================================

# Ten tracks between pins on each edge, 20 um between interfaces. clk sits
# at the middle of the west edge, where the clock tree trunk starts, and the
# AHB-Lite group is centred at 35% of the die width, beside the control unit.
set west_pitch  [expr {10 * 0.42}]
set south_pitch [expr {10 * 0.48}]
set gap         20.0
set edge_margin 30.0

proc offsets {names pitch gap} {
    set offsets {}
    set at 0.0
    set first 1
    foreach name $names {
        if {$name eq "-"} {
            set at [expr {$at + $gap - $pitch}]
            continue
        }
        if {!$first} {
            set at [expr {$at + $pitch}]
        }
        set first 0
        lappend offsets $name $at
    }
    return $offsets
}

set west_offsets  [offsets $west $west_pitch $gap]
set south_offsets [offsets $south $south_pitch $gap]

set clk_y      [expr {$die_height / 2.0}]
set west_start [expr {$clk_y + [dict get $west_offsets clk]}]

set ahb_span    [dict get $south_offsets hresp]
set south_start [expr {0.35 * $die_width - $ahb_span / 2.0}]

# ==========================================================================
# Placement
# ==========================================================================

proc on_track {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

dict for {name offset} $west_offsets {
    set y [on_track [expr {$west_start - $offset}] 0.42]
    if {$y < $edge_margin || $y > $die_height - $edge_margin} {
        error "Pins: $name at y = $y um is off the west edge"
    }
    place_pin -pin_name $name -layer Metal3 -location [list 0.0 $y] \
        -pin_size {1.0 0.3} -force_to_die_boundary
}

dict for {name offset} $south_offsets {
    set x [on_track [expr {$south_start + $offset}] 0.48]
    if {$x < $edge_margin || $x > $die_width - $edge_margin} {
        error "Pins: $name at x = $x um is off the south edge"
    }
    place_pin -pin_name $name -layer Metal2 -location [list $x 0.0] \
        -pin_size {0.3 1.0} -force_to_die_boundary
}

# Every port must be placed here, so a port added to the RTL stops the flow
# until it has a place.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $west_offsets [$bterm getName]] && ![dict exists $south_offsets [$bterm getName]]} {
        error "Pins: port [$bterm getName] has no place"
    }
}

# ==========================================================================
# Pins of an earlier release
# ==========================================================================

# A later release keeps the pins that chip integration holds: each pin goes
# where the given DEF has it. A pin can find its place taken by one that has
# not moved yet, so the pass repeats until every pin stands as in the DEF.
if {[info exists ::env(PIN_SOURCE_DEF)] && $::env(PIN_SOURCE_DEF) ne ""} {
    set file [open $::env(PIN_SOURCE_DEF)]
    set text [read $file]
    close $file
    regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set wanted [dict create]
    set pattern {- (\S+) \+ NET [^\n]*\n\s*\+ PORT\n\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n\s*\+ FIXED \( (\d+) (\d+) \) N ;}
    foreach {all name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $section] {
        dict set wanted $name [list $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                                   [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}] $x $y]
    }
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {[dict size $wanted] != $signal_pins} {
        error "Pins: $::env(PIN_SOURCE_DEF) places [dict size $wanted] pins, the block has $signal_pins"
    }
    for {set pass 1} {$pass <= 3} {incr pass} {
        set moved 0
        dict for {name place} $wanted {
            lassign $place layer x y width height dbu_x dbu_y
            set bterm [$block findBTerm $name]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            if {([$box xMin] + [$box xMax]) / 2 == $dbu_x && ([$box yMin] + [$box yMax]) / 2 == $dbu_y} {
                continue
            }
            place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
                -force_to_die_boundary
            incr moved
        }
        puts "Pins: pass $pass moved $moved pins to their places in $::env(PIN_SOURCE_DEF)"
        if {$moved == 0} {
            break
        }
    }
    if {$moved != 0} {
        error "Pins: pins still off their places in $::env(PIN_SOURCE_DEF) after three passes"
    }
}
