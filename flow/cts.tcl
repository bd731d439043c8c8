# ==========================================================================
# cts.tcl: clk trunk, region branches and arrival groups
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# ==========================================================================
# Arrival targets, slow corner
# ==========================================================================

# The targets are arrivals on placement wires. On the first routed layout,
# at sign-off's slow-corner extraction, the core registers came out 0.18 ns
# later on average than the tree was built to, up to 0.35 ns in the
# congested register file, and the targets were lowered to 2.20 and 2.53 ns
# to stay under the 2.7 ns cap. Once global routing was clear of overflow,
# the routed core came out 0.07 to 0.13 ns later than the tree's estimate
# and the stream port registers within 0.02 ns of it (runs signoff-3 to
# signoff-5). These targets aim the core at 2.27 to 2.50 ns and the stream
# port registers at 2.60 to 2.65 ns, inside the plan's windows and near the
# 2.7 ns to which the DMA neighbor balances its own port registers. A layout
# whose port registers spread wider, as behind clock gate copies, may aim
# their mean lower (CTS_PORT_TARGET) and stop on an arrival over the cap.
set core_target   [expr {[info exists ::env(CTS_CORE_TARGET)] ? $::env(CTS_CORE_TARGET) : 2.27}]
set port_target   [expr {[info exists ::env(CTS_PORT_TARGET)] ? $::env(CTS_PORT_TARGET) : 2.62}]
set sram_lead     1.00
set latency_limit 2.70

# The step from this stage's estimate to sign-off's extraction differs by
# branch: a branch across the congested centre comes out later than one by
# the west edge. CTS_BRANCH_DRIFT lists, by branch (its region or stream
# port), the step in ns that a layout of the same floorplan measured. The
# branches are then balanced on their estimate plus that step, and the cap
# is judged on it too. Without the list every step counts as zero.
set branch_drift [dict create]
if {[info exists ::env(CTS_BRANCH_DRIFT)]} {
    set branch_drift $::env(CTS_BRANCH_DRIFT)
}

# ==========================================================================
# Unit regions
# ==========================================================================

# The unit regions have served placement. The detailed placer and the tree
# builder keep every cell of no group out of them, which pushed clock gate
# copies up to 1.8 mm away and sent the tree's buffers around the register
# file. The regions are removed here, and every cell stays where it stands.
set region_boxes [dict create]
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    dict set region_boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set region_of [dict create]
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        dict set region_of $inst [$group getName]
    }
}
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ==========================================================================
# Clock gates at their loads
# ==========================================================================

# The kit's only clock gate with a test enable is sg13g2_slgcp_1, which is too
# weak to drive a tree across a region: a register-file entry's gate took
# over 1 ns. Each gate is copied, with the same enables, once for every
# cluster of at most four of its registers within 60 um, and each copy
# stands among its own registers. Clusters of eight within 100 um left 637
# clock pins over 150 ps of slew at the typical corner.
set gate_fanout  4
set gate_reach   60.0

proc clusters {loads limit reach} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $limit && [um [expr {$dx + $dy}]] <= $reach || [llength $loads] == 1} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $reach] \
           [clusters [lrange $sorted $half end] $limit $reach]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set copies 0
foreach gate $gates {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    set index 0
    foreach cluster [clusters $loads $gate_fanout $gate_reach] {
        set sum_x 0
        set sum_y 0
        foreach load $cluster {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set spot [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
        if {$index > 0} {
            set name [$gate getName]_copy$index
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_gclk]
            [$copy findITerm GCLK] connect $net
            foreach load $cluster {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $net
            }
            $copy setLocation {*}$spot
            $copy setPlacementStatus PLACED
            if {[dict exists $region_of $gate]} {
                dict set region_of $copy [dict get $region_of $gate]
            }
            incr copies
        } else {
            $gate setLocation {*}$spot
        }
        incr index
    }
}
global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement
puts "CTS: [llength $gates] clock gates, $copies copies"

# ==========================================================================
# Sinks of clk
# ==========================================================================

# Each sink of the bare clk net goes to one group: the SRAM clock pins, the
# stream port registers, or the core. A core sink goes with the unit region
# that holds its cell, and a cell in no region with the nearest one.
proc box_distance {box x y} {
    lassign $box left bottom right top
    expr {hypot(max($left - $x, 0, $x - $right), max($bottom - $y, 0, $y - $top))}
}

set clk_net [[$block findBTerm clk] getNet]
set sram_sinks {}
set port_sinks [dict create]
set core_sinks [dict create]
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_sinks $iterm
    } elseif {[regexp {^u_(win|tail|res)_port\.} $name -> port]
              || [regexp {^spare_(win|tail|res)_port_} $name -> port]} {
        dict lappend port_sinks u_${port}_port $iterm
    } else {
        if {[dict exists $region_of $inst]} {
            set region [dict get $region_of $inst]
        } else {
            lassign [$inst getLocation] x y
            set nearest Inf
            dict for {candidate box} $region_boxes {
                set distance [box_distance $box $x $y]
                if {$distance < $nearest} {
                    set nearest $distance
                    set region $candidate
                }
            }
        }
        dict lappend core_sinks $region $iterm
    }
}

puts "CTS: [llength $sram_sinks] SRAM clock pins"
dict for {port iterms} $port_sinks {
    puts "CTS: port branch $port, [llength $iterms] sinks"
}
dict for {region iterms} $core_sinks {
    puts "CTS: core branch $region, [llength $iterms] sinks"
}
if {[llength $sram_sinks] != 8 || [dict size $port_sinks] != 3} {
    error "CTS: expected eight SRAM clock pins and three stream ports"
}

# ==========================================================================
# Hand-built cells
# ==========================================================================

set clock_cells {}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A buffer from the input net to a new output net, which takes the loads.
proc clock_buffer {master name input loads location} {
    upvar #0 block block db db clock_cells clock_cells
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_buffer"]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend clock_cells $inst
    return $inst
}

# ==========================================================================
# Trunk
# ==========================================================================

# The trunk runs east from the clk pin at the middle of the west edge to the
# centre of the logic, which ends at the SRAM column.
set column_left 0.0
foreach iterm $sram_sinks {
    set column_left [expr {max($column_left, [um [[[$iterm getInst] getBBox] xMin]])}]
}
set logic_left  [um [[$block getCoreArea] xMin]]
set pin_box     [[$block findBTerm clk] getBBox]
set trunk_y     [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set hub_x       [expr {($logic_left + $column_left) / 2.0}]
set trunk_pitch 300.0
set trunk_count [expr {int(ceil(($hub_x - $logic_left) / $trunk_pitch))}]

set net $clk_net
for {set i 0} {$i < $trunk_count} {incr i} {
    set x [expr {$logic_left + $i * ($hub_x - $logic_left) / max(1, $trunk_count - 1)}]
    set buffer [clock_buffer sg13g2_buf_16 "clk_trunk$i" $net [input_loads $net] [list [dbu $x] [dbu $trunk_y]]]
    set net [[$buffer findITerm X] getNet]
}
set hub_net  $net
set hub_spot [list [dbu $hub_x] [dbu $trunk_y]]

# ==========================================================================
# Groups
# ==========================================================================

# The SRAM group and the core group part at the hub, and the stream ports
# leave the core group below its buffer, so the offset between the core and
# the ports rides on shared cells.
set sram_group [clock_buffer sg13g2_buf_16 clk_sram_group $hub_net {} $hub_spot]
set core_group [clock_buffer sg13g2_buf_16 clk_core_group $hub_net {} $hub_spot]
set core_net   [[$core_group findITerm X] getNet]
set port_group [clock_buffer sg13g2_buf_8 clk_port_group $core_net {} $hub_spot]

# ==========================================================================
# Branches
# ==========================================================================

# Every SRAM clock pin has a buffer of its own just off the pin, on the SRAM
# group's net, so that each macro can be timed against its own wrapper.
set sram_net [[$sram_group findITerm X] getNet]
set sram_branches [dict create]
foreach iterm $sram_sinks {
    set macro [$iterm getInst]
    set pin   [$iterm getBBox]
    set spot  [list [$pin xMin] [expr {[$pin yMin] - [dbu 6.0]}]]
    if {[$macro getOrient] eq "MX"} {
        set spot [list [$pin xMin] [expr {[$pin yMax] + [dbu 6.0]}]]
    }
    set branch [clock_buffer sg13g2_buf_8 "clk_[string map {. _} [$macro getName]]" $sram_net \
                    [list $iterm] $spot]
    regexp {^(.*)\.u_macro$} [$macro getName] -> wrapper
    dict set sram_branches $branch [list $iterm $wrapper]
}

# One branch a stream port, each at the centre of its registers.
set branch_nets {}
set port_branches [dict create]
set core_branches [dict create]
dict for {port iterms} $port_sinks {
    set branch [clock_buffer sg13g2_buf_8 "clk_$port" [[$port_group findITerm X] getNet] \
                    $iterms [centroid $iterms]]
    lappend branch_nets [[$branch findITerm X] getNet]
    dict set port_branches $branch $iterms
}

# Core regions in the SRAM column hang on one driver and the other regions
# on a second, which keeps the fanout of the core group at two.
set column_net [[[clock_buffer sg13g2_buf_16 clk_core_column $core_net {} \
                     [list [dbu [expr {$column_left - 20.0}]] [dbu $trunk_y]]] findITerm X] getNet]
set logic_net  [[[clock_buffer sg13g2_buf_16 clk_core_logic $core_net {} \
                     $hub_spot] findITerm X] getNet]
dict for {region iterms} $core_sinks {
    set left [lindex [dict get $region_boxes $region] 0]
    set parent [expr {[um $left] >= $column_left ? $column_net : $logic_net}]
    set branch [clock_buffer sg13g2_buf_8 "clk_$region" $parent $iterms [centroid $iterms]]
    lappend branch_nets [[$branch findITerm X] getNet]
    dict set core_branches $branch $iterms
}
foreach parent [list $column_net $logic_net] {
    if {[llength [input_loads $parent]] > 8} {
        error "CTS: [$parent getName] drives over eight branches"
    }
}

# ==========================================================================
# Leaves
# ==========================================================================

# Leaves are built under every branch, in clusters of eight for the kit's
# fanout limit. The clock gates are leaves and drive their registers
# directly. The SRAM net keeps its eight buffers and no tree. hclk has no
# trunk and gets its tree here as well.
set leaf_nets [concat $branch_nets [list [[$block findBTerm hclk] getNet]]]

set cts_args [list -clk_nets [lmap net $leaf_nets {$net getName}] \
                  -sink_clustering_enable -balance_levels -repair_clock_nets \
                  -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
if {[env_var_exists_and_non_empty CTS_TREE_ARGS]} {
    lappend cts_args {*}$::env(CTS_TREE_ARGS)
}
clock_tree_synthesis {*}$cts_args

# The tree builder leaves a net of ten registers or fewer without a tree,
# even where clock gates take its loads over the fanout limit. Each such net
# gets a buffer for every cluster of at most eight of its loads.
set split_nets 0
foreach net $leaf_nets {
    set loads {}
    foreach iterm [input_loads $net] {
        lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set index 0
    foreach cluster [clusters $loads 8 100.0] {
        set iterms [lmap load $cluster {lindex $load 0}]
        clock_buffer sg13g2_buf_8 "[$net getName]_split$index" $net $iterms [centroid $iterms]
        incr index
    }
    puts "CTS: [$net getName] split into $index clusters of at most eight loads"
    incr split_nets
}
puts "CTS: $split_nets nets split"

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Arrival groups
# ==========================================================================

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set sram_pins [lmap iterm $sram_sinks {get_pins [pin_name $iterm]}]
set port_pins {}
set core_pins {}
set wrapper_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {/A_CLK$} $name]} {
        continue
    } elseif {[regexp {^u_(win|tail|res)_port\.} $name] || [regexp {^spare_(win|tail|res)_port_} $name]} {
        lappend port_pins $pin
    } else {
        lappend core_pins $pin
        if {[regexp {^u_(work_memory|input_buffer)\.u_(wm|ib)} $name]} {
            lappend wrapper_pins $pin
        }
    }
}

proc arrivals {pins} {
    lmap pin $pins {get_property $pin arrival_max_rise}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Delay goes in ahead of a group's or a branch's buffer, one cell at a time,
# each the largest that does not overshoot the target.
# CTS_DELAY_MASTERS may add cells of shorter delay at the end of the list,
# for finer steps, and CTS_LENGTHEN_TOLERANCE narrow the tolerance.
set delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2}
if {[info exists ::env(CTS_DELAY_MASTERS)]} {
    set delay_masters $::env(CTS_DELAY_MASTERS)
}
set lengthen_tolerance [expr {[info exists ::env(CTS_LENGTHEN_TOLERANCE)] ? \
                                  $::env(CTS_LENGTHEN_TOLERANCE) : 0.03}]

proc lengthen {buffer pins target} {
    upvar #0 db db delay_masters delay_masters clock_cells clock_cells
    upvar #0 lengthen_tolerance tolerance
    set added 0
    while {[set shortfall [expr {$target - [mean [arrivals $pins]]}]] > $tolerance && $added < 40} {
        set input [$buffer findITerm A]
        set feed  [$input getNet]
        set stem  [[[$buffer findITerm X] getNet] getName]
        # A further pass finds the names of the first one taken.
        set index $added
        while {[[ord::get_db_block] findNet "${stem}_delay$index"] ne "NULL"} {
            incr index
        }
        set cell [clock_buffer [lindex $delay_masters 0] "${stem}_delay$index" \
                      $feed [list $input] [$buffer getLocation]]
        estimate_parasitics -placement
        foreach master [lrange $delay_masters 1 end] {
            if {[mean [arrivals $pins]] <= $target + $tolerance} {
                break
            }
            $cell swapMaster [$db findMaster $master]
            estimate_parasitics -placement
        }

        # Even the smallest cell can overshoot by more than the shortfall.
        # It then comes out again, because a branch left late by a whole
        # buffer sets the arrival of every other branch of its group. A near
        # tie keeps the cell, so that the branch still waits for its target.
        if {[mean [arrivals $pins]] - $target > $shortfall + $tolerance} {
            set output [$input getNet]
            $input disconnect
            $input connect $feed
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            set clock_cells [lrange $clock_cells 0 end-1]
            estimate_parasitics -placement
            break
        }
        incr added
    }
    puts [format "CTS: %s lengthened by %d cells to %.3f ns" [$buffer getName] $added [mean [arrivals $pins]]]
}

# The smallest delay cell adds 0.07 to 0.10 ns ahead of a branch, so a
# branch can end that far from its target. CTS_TRIM_MASTERS lists buffers
# of one function in several strengths: the buffer is then given the one
# that brings its registers' mean nearest the target.
set trim_masters {}
if {[info exists ::env(CTS_TRIM_MASTERS)]} {
    set trim_masters $::env(CTS_TRIM_MASTERS)
}

proc trim {buffer pins target} {
    upvar #0 db db trim_masters trim_masters
    if {[llength $trim_masters] == 0} {
        return
    }
    set best   [[$buffer getMaster] getName]
    set missed [expr {abs([mean [arrivals $pins]] - $target)}]
    set before $missed
    foreach master $trim_masters {
        $buffer swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set miss [expr {abs([mean [arrivals $pins]] - $target)}]
        if {$miss < $missed} {
            set best   $master
            set missed $miss
        }
    }
    $buffer swapMaster [$db findMaster $best]
    estimate_parasitics -placement
    puts [format "CTS: %s trimmed to %s, %.3f ns from %.3f ns (%.3f before)" \
              [$buffer getName] $best $missed $target $before]
}

# Registers of a branch, through the clock gates that it drives.
proc register_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            foreach load [input_loads [[$inst findITerm GCLK] getNet]] {
                lappend pins [get_pins [pin_name $load]]
            }
        } else {
            lappend pins [get_pins [pin_name $iterm]]
        }
    }
    return $pins
}

proc drift_of {branch} {
    upvar #0 branch_drift branch_drift
    regexp {^clk_(.*)_buffer$} [$branch getName] -> name
    expr {[dict exists $branch_drift $name] ? [dict get $branch_drift $name] : 0.0}
}

# Branches first wait for the latest branch of their group, so that the
# group's buffer sets one arrival for all of them. A branch that came out
# early by more than the tolerance, where a delay cell overshot, waits again
# in a further pass (CTS_BALANCE_PASSES, one by default).
set balance_passes [expr {[info exists ::env(CTS_BALANCE_PASSES)] ? $::env(CTS_BALANCE_PASSES) : 1}]
set branch_pins [dict create]
foreach branches [list $core_branches $port_branches] {
    dict for {branch iterms} $branches {
        dict set branches $branch [register_pins $iterms]
        dict set branch_pins $branch [dict get $branches $branch]
    }
    for {set pass 0} {$pass < $balance_passes} {incr pass} {
        set latest 0.0
        dict for {branch pins} $branches {
            set arrival [expr {[mean [arrivals $pins]] + [drift_of $branch]}]
            puts [format "CTS: %s built to %.3f ns" [$branch getName] $arrival]
            set latest [expr {max($latest, $arrival)}]
        }
        dict for {branch pins} $branches {
            lengthen $branch $pins [expr {$latest - [drift_of $branch]}]
        }
    }
    # Trimming, where set, aims every branch at the group's mean, twice,
    # since each buffer's strength loads its parent a little.
    if {[llength $trim_masters] > 0} {
        for {set pass 0} {$pass < 2} {incr pass} {
            set sum 0.0
            dict for {branch pins} $branches {
                set sum [expr {$sum + [mean [arrivals $pins]] + [drift_of $branch]}]
            }
            set goal [expr {$sum / [dict size $branches]}]
            dict for {branch pins} $branches {
                trim $branch $pins [expr {$goal - [drift_of $branch]}]
            }
        }
    }
}

# Behind their gate copies the stream port registers of one branch spread
# over 0.06 to 0.08 ns, and the three branches, a delay cell apart, over as
# much again, while the few registers without a gate sat 0.1 ns under the
# rest. With CTS_LEAF_MASTERS set, each gate copy of the stream ports, and
# each net's registers without a gate, are a leaf. A leaf whose registers'
# mean, plus the branch's step, lies under the latest leaf gets delay cells
# ahead of its clock pins, one at a time, each of the master that brings it
# nearest that arrival, and kept only where it comes nearer. The port group
# is then aimed so that the middle of its range, with the steps, lies at
# CTS_PORT_CENTER.
set leaf_masters {}
if {[info exists ::env(CTS_LEAF_MASTERS)]} {
    set leaf_masters $::env(CTS_LEAF_MASTERS)
}
set leaf_cells 0

# A delay cell that takes its leaf past the latest one widens the ports'
# range instead of narrowing it. CTS_LEAF_OVERSHOOT bounds how far past the
# latest leaf a delay cell may bring its leaf; a cell that cannot stay
# inside it is not kept.
set leaf_overshoot [expr {[info exists ::env(CTS_LEAF_OVERSHOOT)] ? $::env(CTS_LEAF_OVERSHOOT) : Inf}]

proc leaf_delay {loads pins target} {
    upvar #0 db db leaf_masters leaf_masters clock_cells clock_cells
    upvar #0 lengthen_tolerance tolerance leaf_cells leaf_cells leaf_overshoot overshoot
    set added 0
    while {$added < 4} {
        set shortfall [expr {$target - [mean [arrivals $pins]]}]
        if {$shortfall <= $tolerance} {
            break
        }
        set feed [[lindex $loads 0] getNet]
        set cell [clock_buffer [lindex $leaf_masters 0] "clk_port_leaf$leaf_cells" \
                      $feed $loads [centroid $loads]]
        set best   ""
        set missed Inf
        foreach master $leaf_masters {
            if {[[$cell getMaster] getName] ne $master} {
                $cell swapMaster [$db findMaster $master]
            }
            estimate_parasitics -placement
            set arrival [mean [arrivals $pins]]
            set miss [expr {abs($target - $arrival)}]
            if {$miss < $missed && $arrival - $target <= $overshoot} {
                set best   $master
                set missed $miss
            }
        }
        if {$missed >= $shortfall} {
            set output [[$cell findITerm X] getNet]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $feed
            }
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            set clock_cells [lrange $clock_cells 0 end-1]
            estimate_parasitics -placement
            break
        }
        $cell swapMaster [$db findMaster $best]
        estimate_parasitics -placement
        incr added
        incr leaf_cells
    }
    return $added
}

if {[llength $leaf_masters] > 0} {
    # Leaves: each gate copy's clock pin with its registers, and the
    # registers without a gate on each net with themselves.
    set leaves {}
    dict for {branch iterms} $port_branches {
        set direct [dict create]
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
                set pins [lmap load [input_loads [[$inst findITerm GCLK] getNet]] {get_pins [pin_name $load]}]
                lappend leaves [list $branch [list $iterm] $pins]
            } else {
                dict lappend direct [[$iterm getNet] getName] $iterm
            }
        }
        dict for {net loads} $direct {
            lappend leaves [list $branch $loads [lmap load $loads {get_pins [pin_name $load]}]]
        }
    }
    set top 0.0
    foreach leaf $leaves {
        lassign $leaf branch loads pins
        set top [expr {max($top, [mean [arrivals $pins]] + [drift_of $branch])}]
    }
    set lengthened 0
    foreach leaf $leaves {
        lassign $leaf branch loads pins
        if {[leaf_delay $loads $pins [expr {$top - [drift_of $branch]}]] > 0} {
            incr lengthened
        }
    }
    set values {}
    dict for {branch iterms} $port_branches {
        foreach value [arrivals [dict get $branch_pins $branch]] {
            lappend values [expr {$value + [drift_of $branch]}]
        }
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "CTS: %d port leaves, %d lengthened by %d cells towards %.3f ns; ports with steps %.3f to %.3f ns" \
              [llength $leaves] $lengthened $leaf_cells $top $low $high]
    if {[info exists ::env(CTS_PORT_CENTER)]} {
        set port_target [expr {[mean [arrivals $port_pins]] + $::env(CTS_PORT_CENTER) - ($low + $high) / 2.0}]
        puts [format "CTS: port group aimed at a mean of %.3f ns for a middle of %.3f ns with steps" \
                  $port_target $::env(CTS_PORT_CENTER)]
    }
}

lengthen $core_group $core_pins $core_target
lengthen $port_group $port_pins $port_target
trim $core_group $core_pins $core_target
trim $port_group $port_pins $port_target

# Each SRAM clock pin leads the mean of its own wrapper's registers.
dict for {branch entry} $sram_branches {
    lassign $entry iterm wrapper
    set own {}
    foreach pin $wrapper_pins {
        if {[string match "$wrapper.*" [get_full_name $pin]]} {
            lappend own $pin
        }
    }
    set target [expr {[mean [arrivals $own]] - $sram_lead}]
    lengthen $branch [list [get_pins [pin_name $iterm]]] $target
}

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# Legalizing moved the new cells, and with them the port group's mean by
# about 0.02 ns on v2-8's trials. With CTS_PORT_CENTER set, the port group's
# delay cells and buffer then take, one by one, the strength that brings
# the middle of the ports' range, with the steps, nearest that arrival, and
# the cells are legalized once more.
proc port_range {} {
    upvar #0 port_branches port_branches branch_pins branch_pins
    set values {}
    dict for {branch iterms} $port_branches {
        foreach value [arrivals [dict get $branch_pins $branch]] {
            lappend values [expr {$value + [drift_of $branch]}]
        }
    }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc port_miss {} {
    lassign [port_range] low high
    expr {abs(($low + $high) / 2.0 - $::env(CTS_PORT_CENTER))}
}

if {[info exists ::env(CTS_PORT_CENTER)] && [llength $leaf_masters] > 0} {
    set chain [list $port_group]
    set cell $port_group
    while 1 {
        set feed [[$cell findITerm A] getNet]
        set driver ""
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match *_delay*_buffer [$driver getName]]} {
            break
        }
        lappend chain $driver
        set cell $driver
    }
    set before [port_miss]
    foreach cell $chain {
        set masters [expr {$cell eq $port_group ? $trim_masters : $leaf_masters}]
        set best   [[$cell getMaster] getName]
        set missed [port_miss]
        foreach master $masters {
            $cell swapMaster [$db findMaster $master]
            estimate_parasitics -placement
            if {[set miss [port_miss]] < $missed} {
                set best   $master
                set missed $miss
            }
        }
        $cell swapMaster [$db findMaster $best]
        estimate_parasitics -placement
    }
    detailed_placement
    estimate_parasitics -placement
    lassign [port_range] low high
    puts [format "CTS: port group's %d cells trimmed: ports with steps %.3f to %.3f ns, middle %.3f ns off the aim (%.3f before)" \
              [llength $chain] $low $high [expr {abs(($low + $high) / 2.0 - $::env(CTS_PORT_CENTER))}] $before]
}

foreach cell $clock_cells {
    $cell setDoNotTouch 1
}

# ==========================================================================
# Report
# ==========================================================================

foreach {group pins} [list sram $sram_pins wrapper $wrapper_pins core $core_pins port $port_pins] {
    set values [arrivals $pins]
    puts [format "CTS: %-8s %5d sinks, arrival %.3f to %.3f ns, mean %.3f ns" $group [llength $pins] \
              [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}
# A sink outside the branches' registers counts with no step.
set latest [tcl::mathfunc::max {*}[arrivals $sram_pins]]
set counted [dict create]
dict for {branch pins} $branch_pins {
    set latest [expr {max($latest, [tcl::mathfunc::max {*}[arrivals $pins]] + [drift_of $branch])}]
    foreach pin $pins {
        dict set counted [get_full_name $pin] 1
    }
}
foreach pin [concat $core_pins $port_pins] {
    if {![dict exists $counted [get_full_name $pin]]} {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
}
if {[dict size $branch_drift] > 0} {
    puts [format "CTS: latest arrival with each branch's step to extraction %.3f ns" $latest]
}
if {$latest > $latency_limit} {
    puts [format "CTS: latest arrival %.3f ns is over %.2f ns" $latest $latency_limit]
    if {[info exists ::env(CTS_LATENCY_STRICT)] && $::env(CTS_LATENCY_STRICT)} {
        error "CTS: an arrival is over the insertion cap"
    }
}

source_step_tcl POST CTS

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
