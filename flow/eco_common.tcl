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
