# ==========================================================================
# eco_spares.tcl: spare cell clusters in the unit regions
# ==========================================================================

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

file delete -force $::env(ECO_OUT)

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

set report_lines {}
set failures     {}

proc say {line} {
    lappend ::report_lines $line
    puts $line
}

proc fail {message} {
    lappend ::failures $message
    say "SPARES FAIL: $message"
}

# Report, and no database after a fault
proc finish {} {
    if {[llength $::failures]} {
        say "SPARES CHECK FAIL: [llength $::failures] faults, no database written"
    }
    set file [open $::env(ECO_REPORT) w]
    puts $file [join $::report_lines \n]
    close $file
    if {[llength $::failures]} {
        exit 1
    }
}

proc stop_on_failures {} {
    if {[llength $::failures]} {
        finish
    }
}

say "Spare cells on $::env(ECO_IN)"
say ""

# ==========================================================================
# Clusters and kit
# ==========================================================================

# The control unit's hclk registers stand among its clk registers (their
# centres 160 um apart on the 1.0 layout, in one box), so the AHB side has
# no cluster of its own. Every second spare flop of the control cluster
# takes hclk.
set clusters {
    lane       u_lane.*
    regfile    u_regfile.*
    sequencer  u_sequencer.*
    mask       u_mask.*
    control    u_control.*
    egress     u_egress.*
    ingress    u_ingress.*
    win_port   u_win_port.*
    tail_port  u_tail_port.*
    res_port   u_res_port.*
}

# A fix splices into nets of the 1.0 logic, which is x1 almost throughout,
# so most gates are x1, with the least input load and leakage. One
# inverter, NAND and NOR of x2 in each kit can drive the longer wire from
# the cluster to a fix farther out in the region. The flop is the scan flop
# that replaced the design's x1 flops.
set kit {
    inv      sg13g2_inv_1      2
    invx2    sg13g2_inv_2      1
    nand2    sg13g2_nand2_1    2
    nand2x2  sg13g2_nand2_2    1
    nor2     sg13g2_nor2_1     2
    nor2x2   sg13g2_nor2_2     1
    mux2     sg13g2_mux2_1     1
    a21o     sg13g2_a21o_1     1
    flop     sg13g2_sdfrbpq_1  1
}
set tie_low   sg13g2_tielo

# The kit's fanout limit of 8 holds on a tie net as on any other, as it does
# on the ties of release 1.0.
set tie_fanout 8
set tie_high  sg13g2_tiehi
set flop_kind flop

# Share, reach in um, fanout limit
set spare_share    0.01
set reach          150.0
set leaf_limit     8
set filler_pattern sg13g2_fill_*

set kit_size 0
foreach {kind master count} $kit {
    incr kit_size $count
}
foreach master [concat [lmap {kind master count} $kit {set master}] $tie_low $tie_high] {
    if {[$db findMaster $master] eq "NULL"} {
        fail "cell $master is not in the cell views"
    }
}
stop_on_failures

# ==========================================================================
# 1.0 cells
# ==========================================================================

proc is_physical {master} {
    expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP COVER COVER_BUMP}
          || [string match ENDCAP* [$master getType]]}
}

# Count, ECO cells held but not counted
set logic_cells  0
set macro_cells  0
set eco_cells    0
set old_spares   0
set physical     [dict create]
set base_insts   {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        incr old_spares
        continue
    }
    lappend base_insts $inst
    dict set base_place $inst [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
                                   [$master getName]]
    if {[is_physical $master]} {
        dict incr physical [$master getName]
    } elseif {[string match eco_* $name]} {
        incr eco_cells
    } elseif {[$master isBlock]} {
        incr macro_cells
    } else {
        incr logic_cells
    }
}
if {$old_spares > 0} {
    fail "the input already holds $old_spares spare cells"
}
stop_on_failures

set base_logic [expr {$logic_cells + $macro_cells}]
set target     [expr {round($spare_share * $base_logic)}]
say [format "1.0 logic cells: %d (%d standard cells, %d macros)" $base_logic $logic_cells $macro_cells]
say "Physical only, not counted: [join [lmap {name count} $physical {format "%d %s" $count $name}] {, }]"
if {$eco_cells > 0} {
    say "ECO cells (eco_), not counted: $eco_cells"
}
say [format "Spare target: %.0f%% of %d = %d cells" [expr {100 * $spare_share}] $base_logic $target]

# Pin counts of the 1.0 nets
set base_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set base_nets $net [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# ==========================================================================
# Tie values
# ==========================================================================

# Each spare input is tied to the value that gives its cell the lowest
# leakage in the typical Liberty. A flop keeps its reset released, and its
# output takes the selected data at the first clock edge, so its leakage is
# the mean over both clock levels with Q at that data. In the all-low state
# chosen for the scan flop, its clock pin's internal energy is also the
# lowest.
set platform [expr {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""
                    ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set liberty_path $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {![file readable $liberty_path]} {
    fail "no typical Liberty at $liberty_path"
    finish
}
set file [open $liberty_path]
set liberty [read $file]
close $file

proc liberty_cell {text cell} {
    set pattern [string map [list @CELL@ $cell] {cell\s*\(\s*"?@CELL@"?\s*\)\s*\{}]
    if {![regexp -indices $pattern $text start]} {
        return ""
    }
    set from [lindex $start 0]
    if {![regexp -indices -start [expr {$from + 1}] {\n\s*cell\s*\(} $text end]} {
        set end [list [string length $text]]
    }
    string range $text $from [lindex $end 0]
}

proc logic_value {expression values} {
    set code ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $expression] {
        switch -- $token {
            & - * { append code " && " }
            | - + { append code " || " }
            ! - ( - ) { append code $token }
            default {
                if {![dict exists $values $token]} {
                    error "pin $token of '$expression' has no value"
                }
                append code [dict get $values $token]
            }
        }
    }
    expr $code
}

proc state_leakage {states values} {
    foreach {when value} $states {
        if {[logic_value $when $values]} {
            return $value
        }
    }
    return ""
}

# Returns the tie value of each input and the leakage in pW.
proc quiet_inputs {text cell} {
    set body [liberty_cell $text $cell]
    if {$body eq ""} {
        error "$cell is not in the typical Liberty"
    }
    set head [string range $body 0 [string first "pin (" $body]]
    set states {}
    foreach {group content} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{([^\}]*)\}} $head] {
        if {[regexp {value\s*:\s*([-0-9.eE+]+)} $content -> value]
            && [regexp {when\s*:\s*"([^"]*)"} $content -> when]} {
            lappend states $when $value
        }
    }
    set inputs  {}
    set outputs {}
    foreach {group pin direction} [regexp -all -inline {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*direction\s*:\s*"?(\w+)"?} $body] {
        if {$direction eq "input"} {
            lappend inputs $pin
        } elseif {[regexp [string map [list @PIN@ $pin] {pin\s*\(\s*"?@PIN@"?\s*\)\s*\{[^\}]*?function\s*:\s*"([^"]*)"}] \
                       $body -> function]} {
            dict set outputs $pin $function
        }
    }
    set sequential [regexp {\mff\s*\(} $body]
    if {$sequential} {
        foreach pin {CLK RESET_B D SCD SCE} {
            if {$pin ni $inputs} {
                error "$cell has no pin $pin of a scan flop"
            }
        }
        set free {D SCD SCE}
    } else {
        set free $inputs
    }

    set best ""
    set count [llength $free]
    for {set code 0} {$code < (1 << $count)} {incr code} {
        set values {}
        for {set bit 0} {$bit < $count} {incr bit} {
            dict set values [lindex $free $bit] [expr {($code >> ($count - 1 - $bit)) & 1}]
        }
        if {$sequential} {
            dict set values RESET_B 1
            set data [expr {[dict get $values SCE] ? [dict get $values SCD] : [dict get $values D]}]
            dict set values Q $data
            set sum 0.0
            foreach clock {0 1} {
                dict set values CLK $clock
                set leakage [state_leakage $states $values]
                if {$leakage eq ""} {
                    set sum ""
                    break
                }
                set sum [expr {$sum + $leakage / 2.0}]
            }
            set leakage $sum
            dict unset values CLK
            dict unset values Q
        } else {
            set all $values
            dict for {pin function} $outputs {
                dict set all $pin [logic_value $function $values]
            }
            set leakage [state_leakage $states $all]
        }
        if {$leakage ne "" && ($best eq "" || $leakage < [lindex $best 1])} {
            set best [list $values $leakage]
        }
    }
    if {$best eq ""} {
        error "no input state of $cell has a leakage value"
    }
    return $best
}

set ties [dict create]
say ""
say "Tie values, lowest leakage in [file tail $liberty_path]"
say [format "  %-18s  %-28s  %s" Cell Inputs "Leakage (pW)"]
foreach {kind master count} $kit {
    if {[catch {quiet_inputs $liberty $master} result]} {
        fail "tie values of $master: $result"
        continue
    }
    lassign $result values leakage
    dict set ties $master $values
    say [format "  %-18s  %-28s  %.1f" $master [join [lmap {pin value} $values {format %s=%s $pin $value}]] $leakage]
}
stop_on_failures

# Tie cells that one kit needs, for the share of the spare count
set kit_tied [dict create 0 0 1 0]
foreach {kind master count} $kit {
    set values [dict get $ties $master]
    if {$kind eq $flop_kind} {
        dict set values RESET_B 1
    }
    foreach value [dict values $values] {
        dict incr kit_tied $value $count
    }
}
set kit_ties [expr {double([dict get $kit_tied 0] + [dict get $kit_tied 1]) / $tie_fanout}]

# ==========================================================================
# Unit regions
# ==========================================================================

# Area-weighted centre of each unit
set unit_cells [dict create]
set centres    [dict create]
foreach {cluster pattern} $clusters {
    set count 0
    set area  0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $base_insts {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set master [$inst getMaster]
        if {[is_physical $master] || [$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set cell_area [expr {double([$box dx]) * [$box dy]}]
        set sum_x [expr {$sum_x + $cell_area * ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + $cell_area * ([$box yMin] + [$box yMax]) / 2.0}]
        set area  [expr {$area + $cell_area}]
        incr count
    }
    if {$count == 0} {
        fail "cluster $cluster: $pattern matches no cell"
        continue
    }
    dict set unit_cells $cluster $count
    dict set centres $cluster [list [expr {round($sum_x / $area)}] [expr {round($sum_y / $area)}]]
}
stop_on_failures

# Kits by unit share, one at least
set clustered [tcl::mathop::+ {*}[dict values $unit_cells]]
set kit_total [expr {double($target) / ($kit_size + $kit_ties)}]
set kits [dict create]
dict for {cluster count} $unit_cells {
    dict set kits $cluster [expr {max(1, round($kit_total * $count / $clustered))}]
}

# ==========================================================================
# Free sites
# ==========================================================================

# A site is free where only a filler stands. Soft blockages count as
# taken.
set rows [dict create]
foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set width [expr {[$row getSiteCount] * [$row getSpacing]}]
    dict lappend rows $y [list $x [expr {$x + $width}] [$row getSpacing] [$row getOrient] [$site getHeight]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [lindex [lindex [dict get $rows [lindex $row_ys 0]] 0] 4]

proc rows_under {box} {
    set ys {}
    foreach y $::row_ys {
        if {$y < [$box yMax] && $y + $::row_height > [$box yMin]} {
            lappend ys $y
        }
    }
    return $ys
}

set taken   [dict create]
set fillers [dict create]
foreach inst $base_insts {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[string match $filler_pattern [[$inst getMaster] getName]]} {
        dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
        continue
    }
    if {[$box dy] == $row_height} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    } else {
        foreach y [rows_under $box] {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y [rows_under $box] {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# Free intervals of the rows within reach of a spot, nearest rows first
proc free_intervals {x y reach} {
    set left  [expr {$x - $reach}]
    set right [expr {$x + $reach}]
    set intervals {}
    foreach row_y $::row_ys {
        set centre_y [expr {$row_y + $::row_height / 2}]
        if {abs($centre_y - $y) > $reach} {
            continue
        }
        set blocked [expr {[dict exists $::taken $row_y] ? [lsort -integer -index 0 [dict get $::taken $row_y]] : {}}]
        foreach row [dict get $::rows $row_y] {
            lassign $row row_left row_right step orient
            set start [expr {max($row_left, $left)}]
            set end   [expr {min($row_right, $right)}]
            foreach span $blocked {
                lassign $span span_left span_right
                if {$span_right <= $start || $span_left >= $end} {
                    continue
                }
                if {$span_left > $start} {
                    lappend intervals [list [expr {abs($centre_y - $y)}] $row_y $start $span_left $row_left $step $orient]
                }
                set start [expr {max($start, $span_right)}]
            }
            if {$start < $end} {
                lappend intervals [list [expr {abs($centre_y - $y)}] $row_y $start $end $row_left $step $orient]
            }
        }
    }
    lsort -integer -index 0 $intervals
}

# ==========================================================================
# Placement
# ==========================================================================

# Nearest free spot to the centre, ties first, then widest first
proc wider {first second} {
    expr {[[$::db findMaster [lindex $second 1]] getWidth] - [[$::db findMaster [lindex $first 1]] getWidth]}
}

proc place_cluster {cluster cells x y} {
    set intervals [free_intervals $x $y [dbu $::reach]]
    set placed {}
    foreach cell $cells {
        lassign $cell name master
        set width [[$::db findMaster $master] getWidth]
        set best ""
        set index 0
        foreach interval $intervals {
            lassign $interval distance_y row_y start end origin step orient
            if {$best ne "" && $distance_y >= [lindex $best 0]} {
                break
            }
            set first [expr {$origin + (($start - $origin + $step - 1) / $step) * $step}]
            set last  [expr {$origin + (($end - $width - $origin) / $step) * $step}]
            if {$last >= $first} {
                set wanted [expr {$origin + round(double($x - $width / 2 - $origin) / $step) * $step}]
                set spot [expr {min(max($wanted, $first), $last)}]
                set distance [expr {$distance_y + abs($spot + $width / 2 - $x)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $index $spot $row_y $orient]
                }
            }
            incr index
        }
        if {$best eq ""} {
            fail "cluster $cluster: no free site for $name ($master) within $::reach um of the centre"
            return {}
        }
        lassign $best distance index spot row_y orient
        lassign [lindex $intervals $index] distance_y row_y start end origin step
        set intervals [lreplace $intervals $index $index]
        foreach {piece_start piece_end} [list $start $spot [expr {$spot + $width}] $end] {
            if {$piece_end > $piece_start} {
                lappend intervals [list $distance_y $row_y $piece_start $piece_end $origin $step $orient]
            }
        }
        set intervals [lsort -integer -index 0 $intervals]
        dict lappend ::taken $row_y [list $spot [expr {$spot + $width}]]
        lappend placed [list $name $master $spot $row_y $orient]
    }
    return $placed
}

set supply [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        dict lappend supply [$net getSigType] $net
    }
}
foreach type {POWER GROUND} {
    if {![dict exists $supply $type] || [llength [dict get $supply $type]] != 1} {
        fail "expected one $type net"
    }
}
stop_on_failures

set spares         [dict create]
set removed        {}
set cluster_boxes  [dict create]
set flop_clock     [dict create]
foreach {cluster pattern} $clusters {
    set cells {}
    set numbers [dict create]
    foreach {kind master count} $kit {
        for {set i 0} {$i < $count * [dict get $kits $cluster]} {incr i} {
            set clock clk
            if {$kind eq $flop_kind && $cluster eq "control" && $i % 2 == 1} {
                set clock hclk
            }
            set label [expr {$kind eq $flop_kind && $clock ne "clk" ? "${kind}_$clock" : $kind}]
            set name spare_${cluster}_${label}_[expr {[dict exists $numbers $label] ? [dict get $numbers $label] : 0}]
            dict incr numbers $label
            if {$kind eq $flop_kind} {
                dict set flop_clock $name $clock
            }
            lappend cells [list $name $master]
        }
    }
    # Ties of each value for at most tie_fanout inputs each
    set tied [dict create 0 0 1 0]
    foreach cell $cells {
        lassign $cell name master
        set values [dict get $ties $master]
        if {[dict exists $flop_clock $name]} {
            dict set values RESET_B 1
        }
        foreach value [dict values $values] {
            dict incr tied $value
        }
    }
    set ties_here {}
    foreach value {0 1} kind {tielo tiehi} master [list $tie_low $tie_high] {
        set count [expr {([dict get $tied $value] + $tie_fanout - 1) / $tie_fanout}]
        for {set i 0} {$i < $count} {incr i} {
            lappend ties_here [list spare_${cluster}_${kind}_$i $master]
        }
    }
    set cells [concat $ties_here [lsort -command wider $cells]]

    lassign [dict get $centres $cluster] x y
    set placed [place_cluster $cluster $cells $x $y]
    if {$placed eq {}} {
        continue
    }

    set box {Inf Inf -Inf -Inf}
    foreach cell $placed {
        lassign $cell name master spot row_y orient
        set width [[$db findMaster $master] getWidth]

        # Fillers under the cell
        set kept {}
        foreach filler [expr {[dict exists $fillers $row_y] ? [dict get $fillers $row_y] : {}}] {
            lassign $filler left right inst
            if {$left < $spot + $width && $right > $spot} {
                lappend removed [list $cluster [$inst getName] [[$inst getMaster] getName] $left $row_y]
                dict unset base_place $inst
                odb::dbInst_destroy $inst
            } else {
                lappend kept $filler
            }
        }
        dict set fillers $row_y $kept

        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $spot $row_y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type in {POWER GROUND}} {
                $iterm connect [lindex [dict get $supply $type] 0]
            }
        }
        set bbox [$inst getBBox]
        lassign $box left bottom right top
        set box [list [expr {min($left, [$bbox xMin])}] [expr {min($bottom, [$bbox yMin])}] \
                     [expr {max($right, [$bbox xMax])}] [expr {max($top, [$bbox yMax])}]]
        dict lappend spares $cluster $inst
    }
    dict set cluster_boxes $cluster $box
}
stop_on_failures

set base_insts [dict keys $base_place]

# ==========================================================================
# Detailed placement
# ==========================================================================

# Every input cell is locked, so the placer can only settle the spares in
# their own sites. Its warning that fillers remain (DPL-0037) is expected.
foreach inst $base_insts {
    $inst setPlacementStatus LOCKED
}
set planned [dict create]
dict for {cluster insts} $spares {
    foreach inst $insts {
        dict set planned $inst [$inst getLocation]
    }
}

set_placement_padding -global -left 0 -right 0
detailed_placement

foreach inst $base_insts {
    $inst setPlacementStatus [lindex [dict get $base_place $inst] 2]
}

set shifted 0
dict for {inst spot} $planned {
    if {[$inst getLocation] ne $spot} {
        incr shifted
    }
}

# ==========================================================================
# Clock leaves
# ==========================================================================

# A leaf is a net of which every load is the clock pin of a flop or a clock
# gate, and whose driver reaches a clock port through buffers, delay cells
# and pairs of inverters alone. Gated clocks and the SRAM pins' own buffers
# are no leaves. A spare flop on a net into clock gates arrives about a
# gate's delay, 0.1 to 0.2 ns, ahead of the unit's registers, which a fix
# that uses it must time. Leaves without clock gates were tried alone, and
# the register file's flops, all behind the entries' gates, then took leaves
# 200 to 560 um away, which broke setup by 0.27 ns on the loaded branch.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Returns the clock port and the count of inversions from it, or nothing.
proc clock_root {net} {
    set path {}
    set root {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists ::root_of($net)]} {
            set root $::root_of($net)
            break
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set root [list [[lindex $bterms 0] getName] 0]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend path [list $net 0]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            lappend path [list $net 1]
        } else {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    foreach item [lreverse $path] {
        lassign $item step inverts
        if {$root ne {}} {
            set root [list [lindex $root 0] [expr {[lindex $root 1] ^ $inverts}]]
        }
        set ::root_of($step) $root
    }
    return $root
}

set leaves [dict create]
set gate_leaves [dict create]
foreach net [$block getNets] {
    if {![dict exists $base_nets $net]} {
        continue
    }
    set loads {}
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] ne "CLK" || [$master isBlock]} {
                set loads {}
                break
            }
            if {[string match *lgcp* [$master getName]]} {
                set gated 1
            }
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    lassign [clock_root $net] root inverted
    if {$root in {clk hclk} && !$inverted} {
        set points {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set names [lmap iterm $loads {[$iterm getInst] getName}]
        if {$gated} {
            dict set gate_leaves $net [list $root [llength $loads] $points $names]
        } else {
            dict set leaves $net [list $root [llength $loads] $points $names]
        }
    }
}

# Nearest leaf with room that clocks the flop's own unit
set flop_rows {}
set leaf_added [dict create]
foreach {cluster pattern} $clusters {
    foreach inst [dict get $spares $cluster] {
        set name [$inst getName]
        if {![dict exists $flop_clock $name]} {
            continue
        }
        set root [dict get $flop_clock $name]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # Where no leaf of the unit has room, the nearest core leaf of
        # another unit serves. Stream port leaves serve their own clusters
        # alone.
        set all_leaves [dict merge $leaves $gate_leaves]
        set best ""
        foreach {kind wanted} [list $all_leaves $pattern $all_leaves *] {
            dict for {net leaf} $kind {
                lassign $leaf leaf_root sinks points names
                set added [expr {[dict exists $leaf_added $net] ? [dict get $leaf_added $net] : 0}]
                if {$leaf_root ne $root || $sinks + $added >= $leaf_limit} {
                    continue
                }
                if {[lsearch -glob $names $wanted] < 0} {
                    continue
                }
                if {$wanted eq "*" && [lsearch -regexp $names {^u_(win|tail|res)_port\.}] >= 0} {
                    continue
                }
                set distance Inf
                foreach {point_x point_y} $points {
                    set distance [expr {min($distance, abs($point_x - $x) + abs($point_y - $y))}]
                }
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $net $distance]
                }
            }
            if {$best ne ""} {
                break
            }
        }
        if {$best eq ""} {
            fail "$name: no $root leaf under $leaf_limit sinks"
            continue
        }
        lassign $best net distance
        [$inst findITerm CLK] connect $net
        dict incr leaf_added $net
        set driver [driver_of $net]
        lappend flop_rows [list $name $root [$net getName] [[$driver getInst] getName] \
                               [[[$driver getInst] getMaster] getName] \
                               [lindex [expr {[dict exists $leaves $net] ? [dict get $leaves $net] : [dict get $gate_leaves $net]}] 1] \
                               $distance]
    }
}
stop_on_failures

# ==========================================================================
# Ties and keep
# ==========================================================================

# Each kit brings a tie-low and a tie-high cell, and every spare input
# takes the nearest tie of its value that has room, so that no tie net
# spans the whole cluster. The tie nets are kept as well, so that repair
# leaves their fanout alone.
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

dict for {cluster insts} $spares {
    set tie_nets [dict create 0 {} 1 {}]
    set tie_loads [dict create]
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {$master ni [list $tie_low $tie_high]} {
            continue
        }
        regexp {_([0-9]+)$} [$inst getName] -> index
        set value [expr {$master eq $tie_high}]
        set net [odb::dbNet_create $block spare_${cluster}_[expr {$value ? "one" : "zero"}]_$index]
        [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
        dict lappend tie_nets $value [list $inst $net]
        dict set tie_loads [$net getName] 0
    }

    # Inputs of each value, shared evenly among that value's ties
    set inputs [dict create 0 0 1 0]
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {![dict exists $ties $master]} {
            continue
        }
        set values [dict get $ties $master]
        if {[dict exists $flop_clock [$inst getName]]} {
            dict set values RESET_B 1
        }
        foreach value [dict values $values] {
            dict incr inputs $value
        }
    }
    set room [dict create]
    foreach value {0 1} {
        dict set room $value [expr {int(ceil(double([dict get $inputs $value]) / [llength [dict get $tie_nets $value]]))}]
    }

    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {![dict exists $ties $master]} {
            continue
        }
        set values [dict get $ties $master]
        if {[dict exists $flop_clock [$inst getName]]} {
            dict set values RESET_B 1
        }
        dict for {pin value} $values {
            set best ""
            foreach tie [dict get $tie_nets $value] {
                lassign $tie tie_inst net
                if {[dict get $tie_loads [$net getName]] >= [dict get $room $value]} {
                    continue
                }
                set gap [distance $inst $tie_inst]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $net]
                }
            }
            if {$best eq ""} {
                fail "cluster $cluster: no tie with room for [$inst getName]/$pin"
                continue
            }
            set net [lindex $best 1]
            [$inst findITerm $pin] connect $net
            dict incr tie_loads [$net getName]
        }
    }
    say "  cluster $cluster: [llength [dict get $tie_nets 0]] tie pairs, at most\
         [lindex [lsort -integer -decreasing [dict values $tie_loads]] 0] inputs a tie net"

    # Keep, once wired
    foreach inst $insts {
        if {![dict exists $flop_clock [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach value {0 1} {
        foreach tie [dict get $tie_nets $value] {
            [lindex $tie 1] setDoNotTouch 1
        }
    }
}

# ==========================================================================
# Checks
# ==========================================================================

# 1.0 cells and nets unchanged
set moved 0
dict for {inst place} $base_place {
    lassign $place location orient status master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient
        || [$inst getPlacementStatus] ne $status || [[$inst getMaster] getName] ne $master} {
        incr moved
        if {$moved <= 10} {
            fail "[$inst getName] changed: was $master at $location $orient $status"
        }
    }
}

set changed_nets 0
dict for {net pins} $base_nets {
    set now [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set added [expr {[dict exists $leaf_added $net] ? [dict get $leaf_added $net] : 0}]
    if {$now != $pins + $added} {
        incr changed_nets
        if {$changed_nets <= 10} {
            fail "1.0 net [$net getName] has $now pins, was $pins with $added spare clocks added"
        }
    }
}

# Spare names, pins and keep
set open_inputs 0
set driven_outputs 0
dict for {cluster insts} $spares {
    foreach inst $insts {
        if {![string match spare_${cluster}_* [$inst getName]]} {
            fail "[$inst getName] does not carry its cluster's name"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net eq "NULL"} {
                incr open_inputs
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"
                      && ![string match spare_${cluster}_* [$net getName]]} {
                incr driven_outputs
            }
        }
    }
}
if {$open_inputs > 0} {
    fail "$open_inputs spare inputs left open"
}
if {$driven_outputs > 0} {
    fail "$driven_outputs spare outputs drive a net"
}
if {$shifted > 0} {
    fail "the detailed placer moved $shifted spare cells off their sites"
}

set kept_flops 0
set loose_gates 0
dict for {cluster insts} $spares {
    foreach inst $insts {
        if {[dict exists $flop_clock [$inst getName]]} {
            incr kept_flops [$inst isDoNotTouch]
        } elseif {![$inst isDoNotTouch]} {
            incr loose_gates
        }
    }
}
if {$kept_flops > 0 || $loose_gates > 0} {
    fail "$kept_flops spare flops with dont_touch, $loose_gates spare gates or ties without"
}

# Legality
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
    set placement_result "failed"
} else {
    set placement_result "clean"
}

# ==========================================================================
# Report
# ==========================================================================

proc point {x y} {
    format "(%.1f, %.1f)" [um $x] [um $y]
}

set kinds [concat [lmap {kind master count} $kit {set kind}] tie]
say ""
say "Clusters"
say [format "  %-10s  %10s  %5s  %-18s  %-36s  %s  %7s" Cluster "Unit cells" Kits "Centre (um)" "Box (um)" \
         [join [lmap kind $kinds {format %7s $kind}] "  "] Fillers]
set total 0
set total_by_kind [dict create]
dict for {cluster insts} $spares {
    set by_kind [dict create]
    foreach kind $kinds {
        dict set by_kind $kind 0
    }
    foreach inst $insts {
        regexp "^spare_${cluster}_(\[a-z0-9\]+)" [$inst getName] -> kind
        if {$kind in {tielo tiehi}} {
            set kind tie
        }
        dict incr by_kind $kind
        dict incr total_by_kind $kind
        incr total
    }
    lassign [dict get $centres $cluster] x y
    lassign [dict get $cluster_boxes $cluster] left bottom right top
    set removed_here [llength [lsearch -all -index 0 $removed $cluster]]
    say [format "  %-10s  %10d  %5d  %-18s  %-36s  %s  %7d" $cluster [dict get $unit_cells $cluster] \
             [dict get $kits $cluster] [point $x $y] \
             "[point $left $bottom] [point $right $top]" \
             [join [lmap kind $kinds {format %7d [dict get $by_kind $kind]}] "  "] $removed_here]
}
say [format "  %-10s  %10d  %5d  %-18s  %-36s  %s  %7d" total $clustered [tcl::mathop::+ {*}[dict values $kits]] "" "" \
         [join [lmap kind $kinds {format %7d [dict get $total_by_kind $kind]}] "  "] [llength $removed]]
say [format "Spare cells: %d, %.2f%% of the %d 1.0 logic cells" $total [expr {100.0 * $total / $base_logic}] $base_logic]

say ""
say "Spare flop clocks"
say [format "  %-28s  %-5s  %-40s  %-40s  %-16s  %6s  %5s  %s" Flop Clock "Leaf net" Driver "Driver cell" \
         Before After "Distance (um)"]
foreach row $flop_rows {
    lassign $row name root net driver master before distance
    set after [expr {$before + [dict get $leaf_added [$block findNet $net]]}]
    say [format "  %-28s  %-5s  %-40s  %-40s  %-16s  %6d  %5d  %.1f" $name $root $net $driver $master \
             $before $after [um $distance]]
}

say ""
say "Tie nets"
dict for {cluster insts} $spares {
    set counts [dict create zero {} one {}]
    foreach net [$block getNets] {
        if {[regexp "^spare_${cluster}_(zero|one)_\[0-9\]+\$" [$net getName] -> value]} {
            dict lappend counts $value [expr {[llength [$net getITerms]] - 1}]
        }
    }
    say [format "  %-10s  %2d low nets of %s inputs, %2d high nets of %s inputs" $cluster \
             [llength [dict get $counts zero]] [join [lsort -integer [dict get $counts zero]] ","] \
             [llength [dict get $counts one]] [join [lsort -integer [dict get $counts one]] ","]]
}

say ""
say "Nets of 1.0 with new pins, to be routed again: [dict size $leaf_added]"
dict for {net count} $leaf_added {
    say "  [$net getName]"
}

say ""
say "Fillers removed: [llength $removed]"
foreach filler $removed {
    lassign $filler cluster name master x y
    say "  filler removed: $name $master [point $x $y] for $cluster"
}

say ""
say "Checks"
say "  1.0 cells moved, resized or changed in status: $moved"
say "  1.0 nets whose pins changed beyond the spare clocks: $changed_nets"
say "  spare flops with dont_touch: $kept_flops, spare gates and ties without: $loose_gates"
say "  spare cells moved by the detailed placer: $shifted"
say "  spare inputs open: $open_inputs, spare outputs driving: $driven_outputs"
say "  check_placement: $placement_result"

if {[llength $failures] == 0} {
    write_db $::env(ECO_OUT)
    say "SPARES PASS: $total spare cells in [dict size $spares] clusters, written to $::env(ECO_OUT)"
}
finish
