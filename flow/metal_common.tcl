# ==========================================================================
# metal_common.tcl: shared procs of the metal-only ECO stages
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

# The stages of release 1.2 mark what they touch with properties of their
# own, because the 1.1 database already carries the marks of the 1.1 ECO.
proc metal_touch {net} {
    if {$net ne "NULL" && $net ne ""} {
        eco_mark $net metal_touched
    }
}

proc metal_touched {net} {
    eco_marked $net metal_touched
}

# ==========================================================================
# Mapping table
# ==========================================================================

# Rows of {kind instance pin net}, comments and blank lines left out
proc metal_table {path} {
    set rows {}
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] < 4 || [lindex $fields 0] ni {spare moved}} {
            error "metal: $path line $number cannot be read: $line"
        }
        lappend rows [lrange $fields 0 3]
    }
    close $file
    return $rows
}

proc metal_used_spares {rows} {
    set names {}
    foreach row $rows {
        if {[lindex $row 0] eq "spare"} {
            lappend names [lindex $row 1]
        }
    }
    lsort -unique $names
}

proc metal_is_tie_net {net} {
    regexp {^spare_\w+_(zero|one)_\d+$} [$net getName]
}

proc metal_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no instance $name"
    }
    return $inst
}

proc metal_find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# ==========================================================================
# Scan chains
# ==========================================================================

set ::metal_chain_count 8
set ::metal_hclk_chain  7

proc metal_first_stage {inst} {
    regexp {u_\w*sync\w*\.stage(\[\d+\])?(\$\w+)?$} [$inst getName]
}

# The port that a net comes from through buffers, delay cells, pairs of
# inverters and clock gates, or "" where some other cell drives it or the
# net is inverted
proc metal_root_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 48} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "" : [$bterm getName]}]
        }
        set driver [eco_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell   [$driver getInst]
        set master [eco_master $cell]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            set pin CLK
        } elseif {[regexp {^sg13g2_(buf_|clkbuf_|dlygate)} $master]} {
            set pin A
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set pin A
        } else {
            return ""
        }
        set net [[$cell findITerm $pin] getNet]
    }
    return ""
}

proc metal_clock_domain {inst} {
    metal_root_port [[$inst findITerm CLK] getNet]
}

# Scan pins that a net reaches through buffers and inverter pairs
proc metal_scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create [$net getName] 1]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set pin    [[$iterm getMTerm] getName]
            set master [eco_master $inst]
            if {$pin eq "SCD" || ($pin eq "A" && [string match scan_out_buffer* [$inst getName]])} {
                if {$inverted} {
                    error "metal scan: [$inst getName]/$pin takes an inverted chain link"
                }
                lappend found $iterm
                continue
            }
            if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
                set next [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                set next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } else {
                continue
            }
            set out [lindex $next 0]
            if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
                dict set seen [$out getName] 1
                lappend queue $next
            }
        }
    }
    return $found
}

proc metal_chain_start {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match input* [$inst getName]] && [eco_is_buffer $inst]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# A chain as a list of {flop scan-pin}, the scan_out buffer's pin last
proc metal_walk_chain {index} {
    set links {}
    set net [metal_chain_start $index]
    for {set step 0} {$step < 100000} {incr step} {
        set loads [metal_scan_loads $net]
        if {[llength $loads] != 1} {
            error "metal scan: chain $index reaches [llength $loads] scan pins from [$net getName]"
        }
        set iterm [lindex $loads 0]
        set inst  [$iterm getInst]
        lappend links [list $inst $iterm]
        if {[string match scan_out_buffer* [$inst getName]]} {
            if {[$inst getName] ne "scan_out_buffer$index"} {
                error "metal scan: chain $index ends on [$inst getName]"
            }
            return $links
        }
        set net [[$inst findITerm Q] getNet]
    }
    error "metal scan: chain $index does not end"
}

# ==========================================================================
# Wires
# ==========================================================================

# Every shape of a net's wire as text, for an exact comparison
proc metal_wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
        } else {
            set name [[$shape getTechLayer] getName]
        }
        lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $shapes
}

proc metal_signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}
