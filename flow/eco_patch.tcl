# ==========================================================================
# eco_patch.tcl: the 1.1 cones wired into the routed 1.0 database
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
load_design eco_1_start.odb eco_1_start.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set report [open $::env(ECO_REPORT) w]

proc say {text} {
    puts "ECO patch: $text"
    puts $::report $text
}

# ==========================================================================
# Patch list
# ==========================================================================

set records {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lappend records $line
}
close $file

# The database holds the synthesized names with their brackets escaped, as
# the flow's netlist reader wrote them in 1.0. A new register named with
# bare brackets broke the names of its pins in the extraction, so that
# sign-off found 206 nets without parasitics and could not run its power
# analysis.
proc eco_escaped {name} {
    if {[string first "\\\[" $name] >= 0} {
        return $name
    }
    string map {\[ \\\[ \] \\\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO patch: no instance $name in the database"
    }
    return $inst
}

# A port's signal is taken behind its input buffer, never on the port net.
# Where hold buffers and delay cells stand in series at the port (res_ready
# and rst_n of the 3.0 base), it is taken at the end of that series, where
# the logic reads it, and where a repair took the input buffer out
# (test_mode), behind the first buffer that the port drives.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "ECO patch: no port $name"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match input* [$inst getName]] && [eco_is_buffer $inst]} {
            return [[$inst findITerm X] getNet]
        }
    }
    set net [$bterm getNet]
    set found 0
    while 1 {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(hold|input)} [$inst getName]]
            || !([eco_is_buffer $inst] || [string match sg13g2_dlygate* [eco_master $inst]])} {
            break
        }
        set net [[$inst findITerm X] getNet]
        set found 1
    }
    if {$found} {
        return $net
    }
    set buffers [lsort [lmap iterm [[$bterm getNet] getITerms] {
        expr {[eco_is_buffer [$iterm getInst]] ? [[$iterm getInst] getName] : [continue]}}]]
    if {[llength $buffers] > 0} {
        return [[[[ord::get_db_block] findInst [lindex $buffers 0]] findITerm X] getNet]
    }
    error "ECO patch: port $name has no input buffer"
}

proc reference_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        new {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $args 0]]
                eco_mark $net eco_added
            }
            return $net
        }
        register - macro {
            lassign $args name pin
            set net [[[find_inst $name] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "ECO patch: $name/$pin drives no net"
            }
            return $net
        }
        port {
            return [port_net [lindex $args 0]]
        }
    }
    error "ECO patch: unknown reference $kind"
}

# ==========================================================================
# Cells and connections
# ==========================================================================

set new_cells {}
set new_flops {}
set boundary {}
set rewired {}
set sweep_seeds {}
set clocks [dict create]
set resets [dict create]
set masters [dict create]

foreach record $records {
    set rest [lassign $record kind]
    switch $kind {
        cell - flop {
            lassign $rest name master_name
            if {[$block findInst $name] ne "NULL"} {
                error "ECO patch: $name is in the database already"
            }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "ECO patch: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master [eco_escaped $name]]
            eco_mark $inst eco_added
            lappend new_cells $inst
            dict incr masters $master_name
            if {$kind eq "flop"} {
                lappend new_flops $inst
            }
        }
        pin {
            set reference [lassign $rest name pin]
            set iterm [[find_inst $name] findITerm $pin]
            set net [reference_net {*}$reference]
            $iterm connect $net
            eco_touch $net
            if {[lindex $reference 0] ne "new"} {
                lappend boundary [list $iterm $net]
            }
        }
        rewire {
            set reference [lassign $rest name pin]
            set iterm [[find_inst $name] findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            if {$old ne "NULL"} {
                eco_touch $old
                lappend sweep_seeds [$old getName]
            }
            set net [reference_net {*}$reference]
            $iterm connect $net
            eco_touch $net
            lappend rewired $name
            if {[lindex $reference 0] ne "new"} {
                lappend boundary [list $iterm $net]
            }
        }
        clock {
            lassign $rest name root_kind root
            dict set clocks [eco_escaped $name] [list $root_kind $root]
        }
        reset {
            lassign $rest name reference
            dict set resets [eco_escaped $name] $reference
        }
        default {
            error "ECO patch: unknown record $kind"
        }
    }
}

say "[llength $new_cells] cells added, [llength $new_flops] of them flops"
dict for {master count} $masters {
    say [format "  %5d %s" $count $master]
}
say "[llength $rewired] registers take a new next-state cone"

# ==========================================================================
# Sweep
# ==========================================================================

# Cells whose outputs drive nothing go, and then the cells that fed only
# them, from the old next-state nets back. Antenna diodes on a dead net go
# with it.
set removed {}
set queue $sweep_seeds
while {[llength $queue] > 0} {
    set name  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [eco_sinks $net] > 0} {
        continue
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    if {[eco_is_kept $inst] || [eco_marked $inst eco_added]} {
        say "kept [$inst getName] ([eco_master $inst]), which now drives nothing"
        continue
    }
    set live 0
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin_net
            if {[eco_sinks $pin_net] > 0} {
                set live 1
            }
        } else {
            lappend inputs $pin_net
        }
    }
    if {$live} {
        continue
    }
    foreach output $outputs {
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {[eco_is_diode $load]} {
                lappend removed [list [$load getName] [eco_master $load] "diode on a dead net"]
                odb::dbInst_destroy $load
            }
        }
    }
    lappend removed [list [$inst getName] [eco_master $inst] "drove only the old cones"]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        odb::dbNet_destroy $output
    }
    foreach input $inputs {
        eco_touch $input
        lappend queue [$input getName]
    }
}

set removed_masters [dict create]
foreach entry $removed {
    dict incr removed_masters [lindex $entry 1]
}
say "[llength $removed] cells removed"
dict for {master count} $removed_masters {
    say [format "  %5d %s" $count $master]
}

# ==========================================================================
# Planned places
# ==========================================================================

# Each new cell is put at the mean of the cells it connects to, repeated
# until the new cells settle, so that clock, reset and boundary nets can
# be picked near where the cell will go. Nets of many pins are left out,
# since they would pull every cell to the middle of the die.
set index [dict create]
set count 0
foreach inst $new_cells {
    dict set index [$inst getName] $count
    incr count
}
set neighbours {}
foreach inst $new_cells {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} {
                continue
            }
            if {[dict exists $index [$peer getName]]} {
                lappend list [list new [dict get $index [$peer getName]]]
            } else {
                lappend list [list fixed {*}[eco_centre $peer]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend list [list fixed {*}[eco_net_origin $net]]
        }
    }
    lappend neighbours $list
}

set die [$block getCoreArea]
set place_x [lrepeat $count ""]
set place_y [lrepeat $count ""]
for {set round 0} {$round < 60} {incr round} {
    for {set i 0} {$i < $count} {incr i} {
        set sum_x 0.0
        set sum_y 0.0
        set n 0
        foreach entry [lindex $neighbours $i] {
            if {[lindex $entry 0] eq "fixed"} {
                set sum_x [expr {$sum_x + [lindex $entry 1]}]
                set sum_y [expr {$sum_y + [lindex $entry 2]}]
                incr n
            } elseif {[lindex $place_x [lindex $entry 1]] ne ""} {
                set sum_x [expr {$sum_x + [lindex $place_x [lindex $entry 1]]}]
                set sum_y [expr {$sum_y + [lindex $place_y [lindex $entry 1]]}]
                incr n
            }
        }
        if {$n > 0} {
            lset place_x $i [expr {$sum_x / $n}]
            lset place_y $i [expr {$sum_y / $n}]
        }
    }
}

set unplaced 0
for {set i 0} {$i < $count} {incr i} {
    set inst [lindex $new_cells $i]
    set x [lindex $place_x $i]
    set y [lindex $place_y $i]
    if {$x eq ""} {
        incr unplaced
        set x [expr {([$die xMin] + [$die xMax]) / 2.0}]
        set y [expr {([$die yMin] + [$die yMax]) / 2.0}]
    }
    set master [$inst getMaster]
    set x [expr {max([$die xMin], min([$die xMax] - [$master getWidth], int($x - [$master getWidth] / 2)))}]
    set y [expr {max([$die yMin], min([$die yMax] - [$master getHeight], int($y - [$master getHeight] / 2)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
if {$unplaced > 0} {
    error "ECO patch: $unplaced new cells connect to nothing placed"
}

# ==========================================================================
# Boundary nets
# ==========================================================================

# A boundary signal may be taken from any buffered copy of its net. Each pin
# goes to the nearest copy that has room, so that no 1.0 net passes the
# fanout limit. Pins for which every copy is full share a new buffer, and
# that buffer takes the place of the nearest old sink where no copy has a
# single free load.
set buffer_master [$db findMaster sg13g2_buf_2]
set fanout_buffers 0
set displaced {}

proc mean_point {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [eco_centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc attach_pins {iterms root} {
    set copies [eco_buffered_copies $root]
    set left {}
    set moved 0
    foreach iterm $iterms {
        set net [eco_nearest_with_room $copies [eco_centre [$iterm getInst]]]
        if {$net eq ""} {
            lappend left $iterm
            continue
        }
        $iterm connect $net
        eco_touch $net
        if {$net ne $root} {
            incr moved
        }
    }
    for {set first 0} {$first < [llength $left]} {incr first 7} {
        set group [lrange $left $first [expr {$first + 6}]]
        set point [mean_point $group]
        incr ::fanout_buffers
        set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master "eco_fanout_$::fanout_buffers"]
        set out [odb::dbNet_create [ord::get_db_block] "eco_fanout_net_$::fanout_buffers"]
        eco_mark $buffer eco_added
        eco_mark $out eco_added
        eco_touch $out
        lappend ::new_cells $buffer
        [$buffer findITerm X] connect $out
        set master $::buffer_master
        $buffer setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        # With no free load on any copy, the buffer takes the place of a
        # sink on the nearest full copy: a pin of the patch if the copy has
        # one, else the nearest 1.0 sink, which the report names.
        set input [eco_nearest_with_room $copies $point]
        if {$input eq ""} {
            set input [eco_nearest_with_room $copies $point [expr {$::eco_fanout_limit + 1}]]
            set nearest ""
            foreach sink [$input getITerms] {
                set inst [$sink getInst]
                if {![$sink isInputSignal] || [eco_is_diode $inst]} {
                    continue
                }
                set distance [eco_distance [eco_centre $inst] $point]
                if {![eco_marked $inst eco_added]} {
                    incr distance 1000000000
                }
                if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                    set nearest [list $sink $distance]
                }
            }
            set sink [lindex $nearest 0]
            $sink disconnect
            $sink connect $out
            if {![eco_marked [$sink getInst] eco_added]} {
                lappend ::displaced "[[$sink getInst] getName]/[[$sink getMTerm] getName] behind eco_fanout_$::fanout_buffers on [$input getName]"
            }
        }
        [$buffer findITerm A] connect $input
        eco_touch $input
        foreach iterm $group {
            $iterm connect $out
        }
    }
    return $moved
}

set by_root [dict create]
foreach entry $boundary {
    lassign $entry iterm net
    $iterm disconnect
    dict lappend by_root [$net getName] $iterm
}
set moved_pins 0
dict for {name iterms} $by_root {
    incr moved_pins [attach_pins $iterms [$block findNet $name]]
}
say "[llength $boundary] pins on 1.0 nets, $moved_pins of them on a buffered copy nearer by"

# ==========================================================================
# Clock, reset and scan enable of the new flops
# ==========================================================================

# Leaf nets of the clock tree by root and by branch. A branch is the
# first net above the leaf that the tree builder did not name, which is
# the trunk net of the unit group that the leaf hangs from. A new flop takes
# the branch that most registers of its unit use on the same root, so that
# its clock arrives with theirs.
proc clock_branch {net root} {
    if {[lindex $root 0] eq "gate"} {
        return [lindex $root 1]
    }
    for {set depth 0} {$depth < 32 && [string match clknet_* [$net getName]]} {incr depth} {
        set net [[[[eco_driver $net] getInst] findITerm A] getNet]
    }
    $net getName
}

proc unit_of {name} {
    lindex [split $name .] 0
}

set leaves [dict create]
set branch_of [dict create]
set branch_use [dict create]
foreach inst [$block getInsts] {
    if {![eco_is_register $inst] || [eco_marked $inst eco_added]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {![dict exists $branch_of [$net getName]]} {
        set root [eco_clock_root $net]
        if {$root eq ""} {
            dict set branch_of [$net getName] ""
            continue
        }
        set branch [clock_branch $net $root]
        dict set branch_of [$net getName] [list $root $branch]
        dict lappend leaves [list $root $branch] $net
    }
    set key [dict get $branch_of [$net getName]]
    if {$key ne ""} {
        dict incr branch_use [list [unit_of [$inst getName]] {*}$key]
    }
}

proc unit_branch {unit root} {
    set best ""
    set most 0
    dict for {key count} $::branch_use {
        if {[lindex $key 0] eq $unit && [lindex $key 1] eq $root && $count > $most} {
            set best [lindex $key 2]
            set most $count
        }
    }
    return $best
}

# Where every leaf of a root is full, the left flops are split by place
# into groups of at most 8, and each group gets a new leaf buffer of the
# nearest leaf's own type, on that leaf's parent net. This is the only way
# the ECO adds to a clock tree, and the report lists each one.
proc split_by_place {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms {eco_centre [$iterm getInst]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms point $points {
        lappend keyed [list [lindex $point $axis] $iterm]
    }
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_by_place [lrange $sorted $half end] $limit]
}

# A clock gate copy is a small cell, and the tree gave each copy only a
# few flops. A copy takes at most one new flop, only if it had fewer sinks
# than the most that any copy of that gate had in 1.0, and the flop is
# planned right at the copy. Copies loaded to the most left 20 clock pins
# at 219 ps of slew at the typical corner, over the 150 ps limit.
set gate_used [dict create]
set gate_load [dict create]
dict for {key nets} $leaves {
    lassign $key root branch
    if {[lindex $root 0] ne "gate"} {
        continue
    }
    set most 0
    foreach net $nets {
        set most [expr {max($most, [eco_sinks $net])}]
    }
    dict set gate_load $root $most
}

# A new flop is planned at the middle of its clock leaf's sinks, so that
# the leaf's wire stays short. Planned halfway from its logic to the leaf
# driver, the new flops made the clk_control leaves late by up to 0.077 ns
# at 70 of their 1.0 registers.
proc leaf_centre {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [eco_centre [$iterm getInst]]
        }
    }
    if {[llength $points] == 0} {
        return [eco_net_origin $net]
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
proc pull_towards {inst point share} {
    lassign [eco_centre $inst] x y
    set master [$inst getMaster]
    set x [expr {$x + $share * ([lindex $point 0] - $x)}]
    set y [expr {$y + $share * ([lindex $point 1] - $y)}]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
}

# Core branches carry the core registers, and the stream port and SRAM
# branches have arrival groups of their own.
proc core_branch {name} {
    expr {![string match *port* $name] && ![string match *sram* $name]}
}

set borrowed_leaves 0
set clock_buffers {}
set flop_branch [dict create]
set left [dict create]
foreach inst $new_flops {
    set name [$inst getName]
    set root [dict get $clocks $name]
    set branch [list $root [unit_branch [unit_of $name] $root]]
    dict set flop_branch $name $branch
    if {![dict exists $leaves $branch]} {
        error "ECO patch: no leaf net of the clock $root for $name"
    }
    set limit $eco_fanout_limit
    set candidates [dict get $leaves $branch]
    set gate [expr {[lindex $root 0] eq "gate"}]
    if {$gate} {
        set limit [expr {[dict get $gate_load $root] - 1}]
        set candidates [lmap net $candidates {expr {[dict exists $gate_used [$net getName]] ? [continue] : $net}}]
    }
    set clock_net [eco_nearest_with_room $candidates [eco_centre $inst] $limit]

    # A flop whose own branch is full takes the nearest leaf with room on
    # another core branch of its clock before a new leaf buffer is added,
    # since the core branches are balanced to one arrival group and an
    # added buffer arrives late. A leaf buffer on the full clk_control
    # branch put five flops at 2.535 to 2.541 ns, past the core group's
    # 2.50 ns.
    if {$clock_net eq "" && !$gate} {
        set others {}
        dict for {key nets} $leaves {
            lassign $key other_root other_branch
            if {$other_root eq $root && $other_branch ne [lindex $branch 1]
                    && [core_branch $other_branch]} {
                lappend others {*}$nets
            }
        }
        set clock_net [eco_nearest_with_room $others [eco_centre $inst] $limit]
        if {$clock_net ne ""} {
            dict set flop_branch $name [dict get $branch_of [$clock_net getName]]
            incr borrowed_leaves
        }
    }
    if {$clock_net eq ""} {
        dict lappend left $branch [$inst findITerm CLK]
    } else {
        pull_towards $inst [leaf_centre $clock_net] 1.0
        [$inst findITerm CLK] connect $clock_net
        eco_touch $clock_net
        if {$gate} {
            dict set gate_used [$clock_net getName] 1
        }
    }

    # The scan data pin loops back to the flop's own output until the
    # scan stage splices the flop into its chain.
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}

dict for {branch iterms} $left {
    foreach group [split_by_place $iterms $eco_fanout_limit] {
        set point [mean_point $group]
        set leaf   [eco_nearest_with_room [dict get $leaves $branch] $point [expr {$eco_fanout_limit + 1}]]
        set driver [[eco_driver $leaf] getInst]
        if {![eco_is_buffer $driver]} {
            error "ECO patch: leaf [$leaf getName] is full and has no buffer to copy"
        }
        set parent [[$driver findITerm A] getNet]
        if {[eco_sinks $parent] >= $eco_fanout_limit} {
            error "ECO patch: the parent net [$parent getName] of leaf [$leaf getName] is full too"
        }
        set index  [expr {[llength $clock_buffers] + 1}]
        set buffer [odb::dbInst_create $block [$driver getMaster] "eco_clkbuf_$index"]
        set out    [odb::dbNet_create $block "eco_clknet_$index"]
        $out setSigType CLOCK
        eco_mark $buffer eco_added
        eco_mark $out eco_added
        lappend new_cells $buffer
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $out
        eco_touch $parent
        eco_touch $out
        set master [$buffer getMaster]
        $buffer setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
            [expr {[lindex $point 1] - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        foreach iterm $group {
            $iterm connect $out
            pull_towards [$iterm getInst] $point 0.5
        }
        lappend clock_buffers [list [$buffer getName] [eco_master $buffer] [$parent getName] [llength $group] [$leaf getName]]
    }
}

# Resets by the root of the reference register's reset, and scan_en
set by_root [dict create]
foreach inst $new_flops {
    set name [$inst getName]
    if {[dict exists $resets $name]} {
        set reference [[[find_inst [dict get $resets $name]] findITerm RESET_B] getNet]
        dict lappend by_root [[eco_buffer_root $reference] getName] [$inst findITerm RESET_B]
    }
}
dict for {name iterms} $by_root {
    attach_pins $iterms [$block findNet $name]
}
attach_pins [lmap inst $new_flops {$inst findITerm SCE}] [[$block findBTerm scan_en] getNet]

say "$borrowed_leaves new flops on a leaf of another core branch, their own branch being full"
say "[llength $clock_buffers] clock buffers added where every leaf of the root was full"
foreach entry $clock_buffers {
    say [format "  %-14s %-14s on %-24s %d flops, beside the full leaf %s" {*}$entry]
}
say "$fanout_buffers buffers added where every copy of a 1.0 net was full"
foreach text $displaced {
    say "  1.0 sink moved: $text"
}

say ""
say [format "%-44s %-28s %5s %-16s %5s %-18s" "New flop" "Clock net" "Sinks" "Reset net" "Sinks" "Scan enable net"]
foreach inst $new_flops {
    set clock_net  [[$inst findITerm CLK] getNet]
    set reset_net  [[$inst findITerm RESET_B] getNet]
    set enable_net [[$inst findITerm SCE] getNet]
    say [format "%-44s %-28s %5d %-16s %5d %-18s" [$inst getName] [$clock_net getName] [eco_sinks $clock_net] \
             [$reset_net getName] [eco_sinks $reset_net] [$enable_net getName]]
}
say ""

# ==========================================================================
# Checks
# ==========================================================================

set faults 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            say "open input [$inst getName]/[[$iterm getMTerm] getName]"
            incr faults
        }
        if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [eco_sinks [$iterm getNet]] == 0)} {
            say "output drives nothing: [$inst getName]/[[$iterm getMTerm] getName]"
            incr faults
        }
    }
}
foreach net [$block getNets] {
    if {[eco_marked $net eco_added] && [eco_driver $net] eq ""} {
        say "new net [$net getName] has no driver"
        incr faults
    }
}
if {$faults > 0} {
    close $report
    error "ECO patch: $faults faults in the patched netlist"
}

say "Removed cells"
foreach entry $removed {
    say [format "  %-48s %-18s %s" {*}$entry]
}
close $report

global_connect
orfs_write_db $::env(RESULTS_DIR)/eco_2_patch.odb
write_verilog $::env(RESULTS_DIR)/eco_2_patch.v
puts "ECO PATCH DONE"
