# ==========================================================================
# scan_stitch.tcl: scan chains and scan_en tree by location
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set clk_chains 7
set hclk_chain 7
set max_fanout 8

# ==========================================================================
# First placement
# ==========================================================================

# The chains are ordered by where the flops land, so a plain placement runs
# first. The placement after stitching starts again from scratch.
global_placement -density $::env(PLACE_DENSITY)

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
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "Scan: [$inst getName] is clocked from '$port', not from clk or hclk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}

# ==========================================================================
# Chain order
# ==========================================================================

# A chain runs north up the west half of its stripe and back south down the
# east half, so both ends lie near the test ports on the south edge.
proc u_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half  [expr {[llength $flops] / 2}]
    set up    [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
    return [concat $up $down]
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

set chains [dict create]
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $clk_flops]
for {set i 0} {$i < $clk_chains} {incr i} {
    set first [expr {($i * $count) / $clk_chains}]
    set last  [expr {(($i + 1) * $count) / $clk_chains - 1}]
    dict set chains $i [finish_chain [u_order [lrange $clk_flops $first $last]]]
}
dict set chains $hclk_chain [finish_chain [u_order [dict get $domains hclk]]]

# ==========================================================================
# Stitching
# ==========================================================================

set buffer_master [$db findMaster sg13g2_buf_2]

dict for {index chain} $chains {
    set from [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach entry $chain {
        set scan_data [[lindex $entry 0] findITerm SCD]
        $scan_data disconnect
        $scan_data connect $from
        set from [[[lindex $entry 0] findITerm Q] getNet]
    }

    # scan_out is tied low in the RTL. The tie is cut off and a buffer from
    # the last flop drives the port.
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    set out_net [odb::dbNet_create $block "scan_out_chain$index"]
    $port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$index"]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $out_net
    lassign [lrange [lindex $chain end] 1 2] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    puts "Scan: chain $index has [llength $chain] flops"
}

# Ties and nets that only fed scan_out go.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set used 1
            }
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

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

set root [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$root getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
}

set level 0
set tree {}
while {[llength $loads] > $max_fanout} {
    set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
    set next {}
    set group 0
    foreach cluster [clusters $loads $max_fanout] {
        set net    [odb::dbNet_create $block "scan_en_net${level}_$group"]
        set buffer [odb::dbInst_create $block $master "scan_en_buffer${level}_$group"]
        set sum_x 0
        set sum_y 0
        foreach load $cluster {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $cluster]}]
        set y [expr {$sum_y / [llength $cluster]}]
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $root
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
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

puts "Scan: scan_en tree of $level levels and [llength $tree] buffers"

# The new buffers take their supplies like every other cell.
global_connect
