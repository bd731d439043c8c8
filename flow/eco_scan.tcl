# ==========================================================================
# eco_scan.tcl: new flops spliced into the 1.0 scan chains
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
load_design eco_2_patch.odb eco_1_start.sdc

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set chain_count 8
set hclk_chain  7

proc say {text} {
    puts "ECO scan: $text"
    puts $::report $text
}

# ==========================================================================
# Chains as built
# ==========================================================================

proc first_stage {inst} {
    regexp {u_\w*sync\w*\.stage(\[\d+\])?(\$\w+)?$} [$inst getName]
}

# The clock port of a flop, through the tree and its clock gates
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 48} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [eco_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set pin  [expr {[regexp {^sg13g2_s?lgcp_} [eco_master $cell]] ? "CLK" : "A"}]
        set net  [[$cell findITerm $pin] getNet]
    }
    return ""
}

# The scan pins that a net reaches through buffers, delay cells and
# inverters. The repairs of 1.0 moved some scan pins onto a pair of the
# design's own inverters, so a link may run through both. A scan pin behind
# an odd number of inverters would invert the chain and fails.
proc scan_loads {net} {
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
                    error "ECO scan: [$inst getName]/$pin takes an inverted chain link"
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

proc chain_start {index} {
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
proc walk_chain {index} {
    set links {}
    set net [chain_start $index]
    for {set step 0} {$step < 100000} {incr step} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "ECO scan: chain $index reaches [llength $loads] scan pins from [$net getName]"
        }
        set iterm [lindex $loads 0]
        set inst  [$iterm getInst]
        lappend links [list $inst $iterm]
        if {[string match scan_out_buffer* [$inst getName]]} {
            if {[$inst getName] ne "scan_out_buffer$index"} {
                error "ECO scan: chain $index ends on [$inst getName]"
            }
            return $links
        }
        set net [[$inst findITerm Q] getNet]
    }
    error "ECO scan: chain $index does not end"
}

set chains [dict create]
set domain_of_chain [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set links [walk_chain $index]
    dict set chains $index $links
    dict set domain_of_chain $index [expr {$index == $hclk_chain ? "hclk" : "clk"}]
    say "chain $index had [expr {[llength $links] - 1}] flops in 1.0"
}

# ==========================================================================
# Splicing
# ==========================================================================

# Each new flop goes into the chain of its domain right behind the nearest
# chain flop, and takes over that flop's link to its successor. A first
# synchronizer stage is never taken as the flop in front, so no
# synchronizer stage gains a new scan load.
set new_flops [lsearch -all -inline -regexp [lmap inst [eco_added_insts] {
    expr {[eco_is_register $inst] ? $inst : ""}}] .]
set spliced 0
set added_length 0
foreach flop $new_flops {
    set domain [clock_domain $flop]
    set point  [eco_centre $flop]
    set best ""
    dict for {index links} $chains {
        if {[dict get $domain_of_chain $index] ne $domain} {
            continue
        }
        for {set position 0} {$position < [llength $links] - 1} {incr position} {
            set front [lindex $links $position 0]
            if {[first_stage $front]} {
                continue
            }
            set distance [eco_distance [eco_centre $front] $point]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index $position]
            }
        }
    }
    if {$best eq ""} {
        error "ECO scan: no chain of domain '$domain' for [$flop getName]"
    }
    lassign $best distance index position
    set links [dict get $chains $index]
    set front [lindex $links $position 0]
    lassign [lindex $links [expr {$position + 1}]] next next_pin
    set link_net [$next_pin getNet]

    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $link_net
    set out [[$flop findITerm Q] getNet]
    set held [$next isDoNotTouch]
    $next setDoNotTouch 0
    $next_pin disconnect
    $next_pin connect $out
    $next setDoNotTouch $held
    eco_touch $link_net
    eco_touch $out

    dict set chains $index [linsert $links [expr {$position + 1}] [list $flop $scan_data]]
    incr spliced
    set added_length [expr {$added_length + $distance + [eco_distance $point [eco_centre $next]]
                            - [eco_distance [eco_centre $front] [eco_centre $next]]}]
    say [format "%-44s chain %d behind %-44s %6.1f um" [$flop getName] $index [$front getName] \
             [ord::dbu_to_microns $distance]]
}
say [format "%d flops spliced, chain links %.0f um longer" $spliced [ord::dbu_to_microns $added_length]]

# ==========================================================================
# Checks
# ==========================================================================

# The chains are walked again from the ports. Every flop of the block is in
# exactly one chain, each chain stays in its domain, and none ends on a
# first synchronizer stage.
set faults 0
set in_chains 0
for {set index 0} {$index < $chain_count} {incr index} {
    set links [walk_chain $index]
    set flops [lrange $links 0 end-1]
    incr in_chains [llength $flops]
    foreach link $flops {
        set domain [clock_domain [lindex $link 0]]
        if {$domain ne [dict get $domain_of_chain $index]} {
            say "chain $index holds [[lindex $link 0] getName] of domain '$domain'"
            incr faults
        }
    }
    if {[first_stage [lindex $flops end 0]]} {
        say "chain $index ends on the first synchronizer stage [[lindex $flops end 0] getName]"
        incr faults
    }
    puts "Scan: chain $index has [llength $flops] flops"
    puts $report "chain $index has [llength $flops] flops"
}
# Spare flops stand outside the chains until a metal change takes them.
set registers 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match sg13g2_sdfrbp* [eco_master $inst]]} {
        incr registers
    } elseif {[eco_is_register $inst]} {
        say "[$inst getName] is no scan flop"
        incr faults
    }
}
if {$in_chains != $registers} {
    say "$in_chains flops in the chains, $registers scan flops in the block"
    incr faults
}
close $report
if {$faults > 0} {
    error "ECO scan: $faults faults in the chains"
}

orfs_write_db $::env(RESULTS_DIR)/eco_3_scan.odb
write_verilog $::env(RESULTS_DIR)/eco_3_scan.v
puts "ECO SCAN DONE"
