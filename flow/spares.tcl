# ==========================================================================
# spares.tcl: spare cell kits placed among each unit's logic
# ==========================================================================

# Sourced after global placement. Each unit cluster gets kits of spare
# gates and scan flops, spread over the unit's cells, with their inputs
# tied. The detailed placer legalizes them with the logic, and the clock
# tree builder puts the spare flops on leaves beside the unit's registers.

set ::spare_block [ord::get_db_block]
set ::spare_db    [ord::get_db]

# ==========================================================================
# Clusters and kit
# ==========================================================================

# Cluster, instance pattern, clock of the spare flops
set spare_clusters {
    lane          u_lane.*          clk
    regfile       u_regfile.*       clk
    sequencer     u_sequencer.*     clk
    mask          u_mask.*          clk
    control       u_control.*       clk
    egress        u_egress.*        clk
    ingress       u_ingress.*       clk
    win_port      u_win_port.*      clk
    tail_port     u_tail_port.*     clk
    res_port      u_res_port.*      clk
    input_buffer  u_input_buffer.*  clk
    work_memory   u_work_memory.*   clk
}

# Most gates are x1, as the logic is, with one x2 inverter, NAND and NOR to
# drive a longer wire. The first flop of each control kit takes hclk, for
# the AHB side's registers.
set spare_kit {
    inv      sg13g2_inv_1      2
    invx2    sg13g2_inv_2      1
    nand2    sg13g2_nand2_1    2
    nand2x2  sg13g2_nand2_2    1
    nor2     sg13g2_nor2_1     2
    nor2x2   sg13g2_nor2_2     1
    mux2     sg13g2_mux2_1     1
    a21o     sg13g2_a21o_1     1
    flop     sg13g2_sdfrbpq_1  2
}
set ::spare_tie_low  sg13g2_tielo
set ::spare_tie_high sg13g2_tiehi

# Total cells, control kits at the least, fanout of a tie
set spare_total       700
set spare_control_min 4
set ::spare_tie_fanout  8

# ==========================================================================
# Cells of each cluster
# ==========================================================================

set spare_kit_size 0
foreach {kind master count} $spare_kit {
    incr spare_kit_size $count
    if {[$::spare_db findMaster $master] eq "NULL"} {
        error "SPARES: cell $master is not in the cell views"
    }
}

set spare_members [dict create]
foreach inst [$::spare_block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [string match spare_* $name]} {
        continue
    }
    foreach {cluster pattern clock} $spare_clusters {
        if {[string match $pattern $name]} {
            lassign [$inst getLocation] x y
            dict lappend spare_members $cluster [list $x $y]
            break
        }
    }
}

set spare_logic 0
foreach {cluster pattern clock} $spare_clusters {
    if {![dict exists $spare_members $cluster]} {
        error "SPARES: no cell matches $pattern"
    }
    incr spare_logic [llength [dict get $spare_members $cluster]]
}

# Kits in proportion to each cluster's cells, at least one
set spare_kits_total [expr {int(ceil(double($spare_total) / $spare_kit_size))}]
set spare_kits [dict create]
foreach {cluster pattern clock} $spare_clusters {
    set share [expr {double([llength [dict get $spare_members $cluster]]) / $spare_logic}]
    set kits [expr {max(1, round($share * $spare_kits_total))}]
    if {$cluster eq "control"} {
        set kits [expr {max($kits, $spare_control_min)}]
    }
    dict set spare_kits $cluster $kits
}

# ==========================================================================
# Kit sites
# ==========================================================================

# The cluster's cells are halved along the longer side until there are as
# many groups as kits, and each kit stands at its group's median cell.
proc spare_split {points count} {
    if {$count <= 1 || [llength $points] < 2} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    concat [spare_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
           [spare_split [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc spare_median {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set middle [expr {[llength $points] / 2}]
    list [lindex $xs $middle] [lindex $ys $middle]
}

# ==========================================================================
# Spare cells
# ==========================================================================

proc spare_cell {name master x y} {
    set inst [odb::dbInst_create $::spare_block [$::spare_db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Ties of each kit's own, with at most the fanout limit of inputs each, so
# that no tie net leaves its kit
proc spare_tie {cluster kit value x y} {
    set key $cluster,$kit,$value
    if {![info exists ::spare_tie_loads($key)] || $::spare_tie_loads($key) >= $::spare_tie_fanout} {
        set index [incr ::spare_tie_count($cluster,$value)]
        set kind [expr {$value ? "one" : "zero"}]
        set master [expr {$value ? $::spare_tie_high : $::spare_tie_low}]
        set name spare_${cluster}_${kind}_$index
        set tie [spare_cell $name $master $x $y]
        set net [odb::dbNet_create $::spare_block ${name}_net]
        [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
        $tie setDoNotTouch 1
        set ::spare_tie_net($key) $net
        set ::spare_tie_loads($key) 0
    }
    incr ::spare_tie_loads($key)
    return $::spare_tie_net($key)
}

set clock_nets [dict create]
foreach port {clk hclk} {
    dict set clock_nets $port [[$::spare_block findBTerm $port] getNet]
}

set spare_table [dict create]
set spare_count 0
foreach {cluster pattern clock} $spare_clusters {
    set kits [dict get $spare_kits $cluster]
    set index [dict create]
    set kit 0
    foreach group [spare_split [dict get $spare_members $cluster] $kits] {
        lassign [spare_median $group] x y
        foreach {kind master count} $spare_kit {
            for {set copy 0} {$copy < $count} {incr copy} {
                dict incr index $kind
                set name spare_${cluster}_${kind}_[expr {[dict get $index $kind] - 1}]
                set inst [spare_cell $name $master $x $y]
                set flop_clock $clock
                if {$kind eq "flop" && $cluster eq "control" && $copy == 0} {
                    set flop_clock hclk
                }
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    set pin [$mterm getName]
                    if {$kind eq "flop" && $pin eq "CLK"} {
                        $iterm connect [dict get $clock_nets $flop_clock]
                    } elseif {$kind eq "flop" && $pin eq "RESET_B"} {
                        $iterm connect [spare_tie $cluster $kit 1 $x $y]
                    } else {
                        $iterm connect [spare_tie $cluster $kit 0 $x $y]
                    }
                }
                if {$kind ne "flop"} {
                    $inst setDoNotTouch 1
                }
                set key [expr {$kind eq "flop" ? "flop_$flop_clock" : $kind}]
                dict set spare_table $cluster $key [expr {[dict exists $spare_table $cluster $key]
                                                          ? [dict get $spare_table $cluster $key] + 1 : 1}]
                incr spare_count
            }
        }
        incr kit
    }
}
global_connect

# ==========================================================================
# Report
# ==========================================================================

set kinds {inv invx2 nand2 nand2x2 nor2 nor2x2 mux2 a21o flop_clk flop_hclk}
puts "SPARES: $spare_count spare cells in [dict size $spare_table] clusters, logic cells $spare_logic"
puts [format "SPARES: %-13s %5s %s %6s" cluster kits [join [lmap kind $kinds {format %9s $kind}] ""] total]
foreach {cluster pattern clock} $spare_clusters {
    set row {}
    set total 0
    foreach kind $kinds {
        set count [expr {[dict exists $spare_table $cluster $kind] ? [dict get $spare_table $cluster $kind] : 0}]
        append row [format %9d $count]
        incr total $count
    }
    puts [format "SPARES: %-13s %5d %s %6d" $cluster [dict get $spare_kits $cluster] $row $total]
}
if {$spare_count < 657} {
    error "SPARES: $spare_count spare cells, fewer than 657"
}
