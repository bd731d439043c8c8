# ==========================================================================
# metal_scan.tcl: used spare flops spliced into the chains, reset wired
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] metal_common.tcl]
load_design metal_3_connect.odb metal_1_start.sdc

set block  [ord::get_db_block]
set rows   [metal_table $::env(METAL_TABLE)]
set report [open $::env(METAL_REPORT) w]

proc say {text} {
    puts "metal scan: $text"
    puts $::report $text
}

set chains [dict create]
for {set index 0} {$index < $::metal_chain_count} {incr index} {
    set links [metal_walk_chain $index]
    dict set chains $index $links
    say "chain $index had [expr {[llength $links] - 1}] flops in 1.1"
}

# The nearest net with room among those that come from a port, through
# buffers only
proc nearest_tree_net {port point} {
    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getBTerms]] == 0 && [eco_driver $net] ne ""
            && [eco_is_buffer [[eco_driver $net] getInst]] && [metal_root_port $net] eq $port} {
            lappend candidates $net
        }
    }
    set net [eco_nearest_with_room $candidates $point]
    if {$net eq ""} {
        error "metal scan: no net of $port with room near $point"
    }
    return $net
}

# ==========================================================================
# Splicing
# ==========================================================================

# A used spare flop goes into the chain of its clock behind the chain flop
# nearest to it, never behind a first synchronizer stage, and takes over
# that flop's link to its successor. Its scan enable and its reset come
# from the nearest buffered nets of scan_en and hresetn with room.
foreach name [metal_used_spares $rows] {
    set flop [metal_find_inst $name]
    if {![eco_is_register $flop]} {
        continue
    }
    set domain [metal_clock_domain $flop]
    set point  [eco_centre $flop]
    set best ""
    dict for {index links} $chains {
        set chain_domain [expr {$index == $::metal_hclk_chain ? "hclk" : "clk"}]
        if {$chain_domain ne $domain} {
            continue
        }
        for {set position 0} {$position < [llength $links] - 1} {incr position} {
            set front [lindex $links $position 0]
            if {[metal_first_stage $front]} {
                continue
            }
            set distance [eco_distance [eco_centre $front] $point]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index $position]
            }
        }
    }
    if {$best eq ""} {
        error "metal scan: no chain of clock '$domain' for $name"
    }
    lassign $best distance index position
    set links [dict get $chains $index]
    set front [lindex $links $position 0]
    lassign [lindex $links [expr {$position + 1}]] next next_pin
    set link_net [$next_pin getNet]

    set scan_data [$flop findITerm SCD]
    $scan_data connect $link_net
    set out [[$flop findITerm Q] getNet]
    if {$out eq "NULL"} {
        error "metal scan: $name/Q has no net"
    }
    set held [$next isDoNotTouch]
    $next setDoNotTouch 0
    $next_pin disconnect
    $next_pin connect $out
    $next setDoNotTouch $held
    metal_touch $link_net
    eco_mark $link_net metal_lost
    metal_touch $out
    dict set chains $index [linsert $links [expr {$position + 1}] [list $flop $scan_data]]

    set enable [nearest_tree_net scan_en $point]
    [$flop findITerm SCE] connect $enable
    metal_touch $enable
    set reset [nearest_tree_net hresetn $point]
    [$flop findITerm RESET_B] connect $reset
    metal_touch $reset

    say [format "%-26s chain %d behind %-44s %6.1f um, SCE %s, RESET_B %s" $name $index [$front getName] \
             [ord::dbu_to_microns $distance] [$enable getName] [$reset getName]]
}

# ==========================================================================
# Checks
# ==========================================================================

# Every flop but an unused spare is in exactly one chain of its clock, and
# no chain ends on a first synchronizer stage.
set faults 0
set in_chains [dict create]
for {set index 0} {$index < $::metal_chain_count} {incr index} {
    set links [metal_walk_chain $index]
    set flops [lrange $links 0 end-1]
    set chain_domain [expr {$index == $::metal_hclk_chain ? "hclk" : "clk"}]
    foreach link $flops {
        set inst [lindex $link 0]
        dict incr in_chains [$inst getName]
        if {[metal_clock_domain $inst] ne $chain_domain} {
            say "FAULT chain $index holds [$inst getName] of clock '[metal_clock_domain $inst]'"
            incr faults
        }
    }
    if {[metal_first_stage [lindex $flops end 0]]} {
        say "FAULT chain $index ends on the first synchronizer stage [[lindex $flops end 0] getName]"
        incr faults
    }
    puts "Scan: chain $index has [llength $flops] flops"
    puts $report "chain $index has [llength $flops] flops"
}
set used [metal_used_spares $rows]
set unused_spares 0
foreach inst [$block getInsts] {
    if {![eco_is_register $inst]} {
        continue
    }
    set name [$inst getName]
    set spare [expr {[string match spare_* $name] && $name ni $used}]
    set count [expr {[dict exists $in_chains $name] ? [dict get $in_chains $name] : 0}]
    if {$spare} {
        incr unused_spares
        if {$count != 0} {
            say "FAULT unused spare $name is in a chain"
            incr faults
        }
    } elseif {$count != 1} {
        say "FAULT $name is in $count chains"
        incr faults
    }
}
say "[dict size $in_chains] flops in the chains, $unused_spares unused spare flops outside them"
close $report
if {$faults > 0} {
    error "metal scan: $faults faults in the chains"
}

orfs_write_db $::env(RESULTS_DIR)/metal_4_scan.odb
write_verilog $::env(RESULTS_DIR)/metal_4_scan.v
puts "METAL SCAN DONE"
