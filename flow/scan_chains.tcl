# ==========================================================================
# scan_chains.tcl: chain order and scan_en tree from cell locations
# ==========================================================================

# Sourced after the first plain placement, and again once the cells have
# their detailed places, so that chains and scan_en tree follow the final
# placement. A second pass takes the first one's chains and tree apart.

set block [ord::get_db_block]
set db    [ord::get_db]

set clk_chains 7
set hclk_chain 7
set max_fanout 8

# ==========================================================================
# Clock domains
# ==========================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walk from a clock pin back through clock gates and buffers to the port.
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_clkbuf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ==========================================================================
# Chain order
# ==========================================================================

# Flops are ordered along a Hilbert curve over the die, and each chain takes
# one run of that order. Consecutive flops then sit close together, where
# stripes ordered by one coordinate left links of 60 um on average.
# The flow sources this file inside a procedure, so the names that the
# procedure below shares are global.
set ::curve_die  [$block getDieArea]
set ::curve_size 4096

proc curve_index {x y} {
    set die $::curve_die
    set n   $::curve_size
    set x [expr {int(($x - [$die xMin]) * double($n - 1) / [$die dx])}]
    set y [expr {int(($y - [$die yMin]) * double($n - 1) / [$die dy])}]
    set index 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# The first stage of a synchronizer may only feed its second stage, so it
# never ends a chain, where scan_out would read it too.
proc first_stage {inst} {
    regexp {u_\w*sync\w*\.stage(\[\d+\])?(\$\w+)?$} [$inst getName]
}

proc finish_chain {chain} {
    set last [lindex $chain end 0]
    if {[first_stage $last]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    return $chain
}

# Spare flops stay out of the chains until an ECO uses them.
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "Scan: [$inst getName] is clocked from '$port', not from clk or hclk"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend domains $port [list $inst $x $y [curve_index $x $y]]
}

set chains [dict create]
set clk_flops [lsort -integer -index 3 [dict get $domains clk]]
set count [llength $clk_flops]
for {set i 0} {$i < $clk_chains} {incr i} {
    set first [expr {($i * $count) / $clk_chains}]
    set last  [expr {(($i + 1) * $count) / $clk_chains - 1}]
    dict set chains $i [finish_chain [lrange $clk_flops $first $last]]
}
dict set chains $hclk_chain [finish_chain [lsort -integer -index 3 [dict get $domains hclk]]]

# ==========================================================================
# Stitching
# ==========================================================================

# A new buffer joins the unit region that it stands in. The detailed placer
# keeps cells of no group out of every region, and moved the first tree's
# buffers up to 900 um away from their loads.
proc join_region {inst} {
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set group [$block findGroup [$region getName]]
                if {$group ne "NULL"} {
                    $group addInst $inst
                }
                return
            }
        }
    }
}

set buffer_master [$db findMaster sg13g2_buf_2]
set link_length 0

# Once the ports are buffered, a chain starts behind its scan_in buffer, so
# that no port meets a flop directly.
proc chain_start {block port} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match input* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

dict for {index chain} $chains {
    set from [chain_start $block "scan_in\[$index\]"]
    set previous {}
    foreach entry $chain {
        lassign $entry flop x y
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $from
        set from [[$flop findITerm Q] getNet]
        if {$previous ne ""} {
            lassign $previous px py
            set link_length [expr {$link_length + abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
    }

    # scan_out is tied low in the RTL. The first pass cuts the tie off and
    # puts a buffer from the last flop on the port.
    set buffer [$block findInst "scan_out_buffer$index"]
    if {$buffer eq "NULL"} {
        set port [$block findBTerm "scan_out\[$index\]"]
        $port disconnect
        set out_net [odb::dbNet_create $block "scan_out_chain$index"]
        $port connect $out_net
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$index"]
        [$buffer findITerm X] connect $out_net
    }
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $from
    lassign [lrange [lindex $chain end] 1 2] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$buffer getGroup] ne "NULL"} {
        [$buffer getGroup] removeInst $buffer
    }
    join_region $buffer
    $buffer setDoNotTouch 1

    puts "Scan: chain $index has [llength $chain] flops"
}
puts [format "Scan: chain links %.0f um in all" [ord::dbu_to_microns $link_length]]

# ==========================================================================
# scan_en tree
# ==========================================================================

# scan_en reaches every flop and clock gate. Loads are split by location into
# clusters of at most eight, each behind a buffer, level by level, to keep
# the cells' fan-out limit.
proc clusters {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [clusters [lrange $sorted $half end] $limit]
}

# A second pass takes the first tree down and hangs its loads on the port.
set root [[$block findBTerm scan_en] getNet]
set old_buffers {}
foreach inst [$block getInsts] {
    if {[string match scan_en_buffer* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend old_buffers $inst
    }
}
if {[llength $old_buffers] > 0} {
    set leaves {}
    foreach net [$block getNets] {
        if {![string match scan_en_net* [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match scan_en_buffer* [[$iterm getInst] getName]]} {
                lappend leaves $iterm
            }
        }
    }
    foreach iterm [$root getITerms] {
        if {[string match scan_en_buffer* [[$iterm getInst] getName]]} {
            $iterm disconnect
        }
    }
    foreach buffer $old_buffers {
        odb::dbInst_destroy $buffer
    }
    foreach net [$block getNets] {
        if {[string match scan_en_net* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
    foreach iterm $leaves {
        $iterm connect $root
    }
    puts "Scan: scan_en tree of [llength $old_buffers] buffers taken down"
}

set loads {}
foreach iterm [$root getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set level 0
set tree {}
set tree_length 0
while {[llength $loads] > $max_fanout} {
    set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
    set next {}
    set group 0
    foreach cluster [clusters $loads $max_fanout] {
        set net    [odb::dbNet_create $block "scan_en_net${level}_$group"]
        set buffer [odb::dbInst_create $block $master "scan_en_buffer${level}_$group"]
        set xs {}
        set ys {}
        foreach load $cluster {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $net
            lappend xs $x
            lappend ys $y
        }
        # The buffer goes on the load nearest the cluster's centre, which is
        # a placeable spot in the loads' own region even where the cluster
        # spans an SRAM.
        set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
        set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
        set nearest {}
        foreach load $cluster {
            lassign $load iterm load_x load_y
            set distance [expr {abs($load_x - $centre_x) + abs($load_y - $centre_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $load_x $load_y]
            }
        }
        lassign $nearest distance x y
        set tree_length [expr {$tree_length + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $root
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        join_region $buffer
        lappend tree $buffer
        lappend next [list [$buffer findITerm A] $x $y]
        incr group
    }
    set loads $next
    incr level
}

# The tree stays as built: timing-driven placement would else strip its
# buffers with the others.
foreach buffer $tree {
    $buffer setDoNotTouch 1
}

puts [format "Scan: scan_en tree of %d levels and %d buffers, %.0f um of spans" \
          $level [llength $tree] [ord::dbu_to_microns $tree_length]]

# The new buffers take their supplies like every other cell.
global_connect
