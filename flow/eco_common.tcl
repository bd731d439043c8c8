# ==========================================================================
# eco_common.tcl: net and cell helpers of the ECO stages
# ==========================================================================

# The stages mark what they add and what they change in the database
# itself, so that a later stage in a session of its own still finds them.
set ::eco_fanout_limit 8

proc eco_mark {object name} {
    if {[odb::dbBoolProperty_find $object $name] eq "NULL"} {
        odb::dbBoolProperty_create $object $name 1
    }
}

proc eco_marked {object name} {
    expr {[odb::dbBoolProperty_find $object $name] ne "NULL"}
}

proc eco_touch {net} {
    if {$net ne "NULL" && $net ne ""} {
        eco_mark $net eco_touched
    }
}

proc eco_added_insts {} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_marked $inst eco_added]} {
            lappend added $inst
        }
    }
    return $added
}

# ==========================================================================
# Cells and pins
# ==========================================================================

proc eco_master {inst} {
    [$inst getMaster] getName
}

proc eco_is_register {inst} {
    regexp {^sg13g2_s?dfrbpq?_[12]$} [eco_master $inst]
}

# Cells that the sweep must never take: state, macros, clock gates and
# anything that another step holds.
proc eco_is_kept {inst} {
    set master [eco_master $inst]
    expr {[regexp {^sg13g2_(s?dfrbp|dl|s?lgcp|sighold)} $master] || [string match RM_* $master]
          || [$inst isDoNotTouch]}
}

proc eco_is_diode {inst} {
    string match sg13g2_antenna* [eco_master $inst]
}

proc eco_is_buffer {inst} {
    regexp {^sg13g2_buf_\d+$} [eco_master $inst]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Loads of a net, antenna diodes aside, ports counted
proc eco_sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![eco_is_diode [$iterm getInst]]} {
            incr count
        }
    }
    return $count
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Where a net starts: its driver's centre, or its port
proc eco_net_origin {net} {
    set driver [eco_driver $net]
    if {$driver ne ""} {
        return [eco_centre [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {0 0}
}

# ==========================================================================
# Buffer trees
# ==========================================================================

# Nets that carry the same signal as a root net, through buffers alone and
# never on a port.
proc eco_buffered_copies {root} {
    set found {}
    set queue [list $root]
    set seen [dict create [$root getName] 1]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[llength [$net getBTerms]] == 0} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![eco_is_buffer $inst]} {
                continue
            }
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
                dict set seen [$out getName] 1
                lappend queue $out
            }
        }
    }
    return $found
}

# The net at the top of a buffer chain
proc eco_buffer_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return $net
        }
        set driver [eco_driver $net]
        if {$driver eq "" || ![eco_is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "ECO: [$net getName] sits under more than 32 buffers"
}

# The nearest net with fanout room among candidates, or "" if all are full
proc eco_nearest_with_room {candidates point {limit {}}} {
    if {$limit eq ""} {
        set limit $::eco_fanout_limit
    }
    set best ""
    set best_distance 0
    foreach net $candidates {
        if {[eco_sinks $net] >= $limit} {
            continue
        }
        set distance [eco_distance [eco_net_origin $net] $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# ==========================================================================
# Clock roots
# ==========================================================================

# The port or clock gate that a clock net comes from, through the tree's
# buffers, delay cells and pairs of inverters. Copies of a gate count as
# the gate, and an inverted leaf has no root.
proc eco_clock_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? {} : [list port [$bterm getName]]}]
        }
        set driver [eco_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst   [$driver getInst]
        set master [eco_master $inst]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            regsub {_copy\d+$} [$inst getName] {} gate
            return [expr {$inverted ? {} : [list gate $gate]}]
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_(buf_|clkbuf_|dlygate)} $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# ==========================================================================
# Placement around the 1.0 cells
# ==========================================================================

# Fillers come out before a legalization, so that the placer sees the gaps,
# and go back under their own names where no new cell landed.
proc eco_take_fillers {} {
    set block [ord::get_db_block]
    set fillers {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [eco_master $inst]]} {
            lappend fillers [list [$inst getName] [eco_master $inst] {*}[$inst getLocation] \
                                 [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    foreach entry $fillers {
        odb::dbInst_destroy [$block findInst [lindex $entry 0]]
    }
    return $fillers
}

# Returns the fillers that a cell now covers, which stay out.
proc eco_put_back_fillers {fillers} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set rows  [dict create]
    foreach inst [$block getInsts] {
        if {[eco_marked $inst eco_added] && [$inst isPlaced]} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set removed {}
    foreach entry $fillers {
        lassign $entry name master_name x y orient status
        set master [$db findMaster $master_name]
        set x_end  [expr {$x + [$master getWidth]}]
        set covered 0
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
                    set covered 1
                    break
                }
            }
        }
        if {$covered} {
            lappend removed [list $name $master_name $x $y]
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    return $removed
}

# Every placed 1.0 cell is locked, and the list of statuses comes back for
# eco_release.
proc eco_lock_held {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_marked $inst eco_added] || [string match sg13g2_fill_* [eco_master $inst]]} {
            continue
        }
        lappend held [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
        if {[$inst isPlaced] && ![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    return $held
}

proc eco_release {held} {
    set moved {}
    foreach entry $held {
        lassign $entry inst status x y
        $inst setPlacementStatus $status
        lassign [$inst getLocation] now_x now_y
        if {$now_x != $x || $now_y != $y} {
            lappend moved [$inst getName]
        }
    }
    return $moved
}

# ==========================================================================
# Extracted timing
# ==========================================================================

# The platform's wire values, which every stage loads for its estimates,
# also overwrite the layers' resistances in the database. The layers take
# the technology LEF's values back before extraction, as in the 1.0 repair.
proc eco_restore_resistances {lef} {
    set tech [ord::get_db_tech]
    set file [open $lef]
    set layer ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set found 0
        } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && !$found && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            set found 1
        }
    }
    close $file
}

# Sign-off reads the slow corner at 1.12 times the extracted capacitance and
# the fast corner at 0.88. Nets without a wire get no parasitics.
set ::eco_corner_scales {slow 1.12 fast 0.88}

proc eco_extract {stem} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stem.spef
    foreach {corner scale} $::eco_corner_scales {
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $stem.spef > $stem.$corner.spef
        read_spef -corner $corner $stem.$corner.spef
    }
}

proc eco_read_spef {stem} {
    foreach {corner scale} $::eco_corner_scales {
        read_spef -corner $corner $stem.$corner.spef
    }
}

# Worst setup and hold slack of each corner, for the 1.0 endpoints and for
# the new ones (on cells that the ECO added, or on a new net such as the
# next state of a changed register), with the count of ends that miss.
# Recovery and removal ends on reset pins count with setup and hold.
proc eco_new_end {inst pin} {
    if {$inst eq "NULL"} {
        return 0
    }
    if {[eco_marked $inst eco_added]} {
        return 1
    }
    set iterm [$inst findITerm $pin]
    expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [eco_marked [$iterm getNet] eco_added]}
}

proc eco_timing {label mode} {
    set lines {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            set worst_old ""
            set worst_new ""
            set misses 0
            foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 400 \
                              -endpoint_path_count 1 -sort_by_slack] {
                set slack [get_property $path slack]
                set end   [get_full_name [get_property $path endpoint]]
                set split [string last / $end]
                set inst  [expr {$split < 0 ? "NULL" : [[ord::get_db_block] findInst [string range $end 0 [expr {$split - 1}]]]}]
                set new   [eco_new_end $inst [string range $end [expr {$split + 1}] end]]
                if {$slack < 0} {
                    incr misses
                }
                if {$new && $worst_new eq ""} {
                    set worst_new [list $slack $end]
                } elseif {!$new && $worst_old eq ""} {
                    set worst_old [list $slack $end]
                }
            }
            set kind [expr {$delay eq "max" ? "setup" : "hold"}]
            set text [format "%-6s %-5s %-4s %-5s 1.0 %8s  new %8s  misses %3d  (worst 1.0 end %s)" \
                          $label $mode $corner $kind \
                          [expr {$worst_old eq "" ? "-" : [format %+.3f [lindex $worst_old 0]]}] \
                          [expr {$worst_new eq "" ? "-" : [format %+.3f [lindex $worst_new 0]]}] \
                          $misses [expr {$worst_old eq "" ? "-" : [lindex $worst_old 1]}]]
            puts "ECO timing: $text"
            lappend lines $text
        }
    }
    return $lines
}
