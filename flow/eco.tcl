# ==========================================================================
# eco.tcl: last repair on the routed layout, from extracted wires
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# ==========================================================================
# Kit resistances
# ==========================================================================

# The platform's wire values, which every stage loads for its estimates,
# also overwrite the layers' resistances in the database, vias at 2 ohm in
# place of the kit's 20. The layers take the technology LEF's values back
# before extraction. With these and the corner scales below, the ECO read a
# routed layout 0.07 ns worse than sign-off, where it had read 0.53 ns
# better.
proc restore_resistances {lef} {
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
            puts "ECO: $layer takes $ohms ohm from the technology LEF"
            set found 1
        }
    }
    close $file
}

restore_resistances $::env(TECH_LEF)

# ==========================================================================
# Extracted timing
# ==========================================================================

# The extracted wires reach the timer through SPEF files, one a corner.
# Sign-off reads the slow corner at 1.12 times the extracted capacitance and
# the fast corner at 0.88, so the ECO does the same by the files' unit.
set corner_scales {slow 1.12 fast 0.88}

proc extract_and_report {label} {
    set stem $::env(RESULTS_DIR)/6_1_fill
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stem.spef
    foreach {corner scale} $::corner_scales {
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $stem.spef > $stem.$corner.spef
        read_spef -corner $corner $stem.$corner.spef
    }
    puts "ECO: timing $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

define_process_corner -ext_model_index 0 X
extract_and_report "before the ECO"

# ==========================================================================
# Nets routed again
# ==========================================================================

# ECO_MOVE_CELLS lists cells, each with a number of sites to move it by in
# x, and ECO_REROUTE_NETS nets, whose wires are taken off and routed again
# with those of every net on a moved cell; the layout's configuration gives
# each its reason.
#
# ECO_PORT_SHIFT moves the stream port registers' clock by that many ns, and
# ECO_LEAF_DELAYS lists leaf clock buffers of the ports, each with a delay
# in ns to add ahead of it; the values come from sign-off's reading of the
# layout before. The port group's delay cells and buffer take, one at a
# time, the master that brings the shift of the ports' mean arrival, on the
# extracted wires, nearest the value asked; each leaf gets the one delay
# cell nearest its value. The nets of every changed cell are routed again.
set moves   [expr {[info exists ::env(ECO_MOVE_CELLS)] ? $::env(ECO_MOVE_CELLS) : {}}]
set reroute [expr {[info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : {}}]
set shift   [expr {[info exists ::env(ECO_PORT_SHIFT)] ? $::env(ECO_PORT_SHIFT) : 0.0}]
set leaf_delays [expr {[info exists ::env(ECO_LEAF_DELAYS)] ? $::env(ECO_LEAF_DELAYS) : {}}]

proc port_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[regexp {^(u_(win|tail|res)_port\.|spare_(win|tail|res)_port_)} [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

proc nets_of {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend names [$net getName]
        }
    }
    return $names
}

# ECO_UPSIZE_PORT_TREES names input ports whose fanout trees of buffers,
# inverters and nand2b cells (not the input buffer or hold cells) take the
# x4 strength (nand2b x2), where the port's paths miss against the DMA
# neighbor's clock while the flow's constraints, counted from the block's
# own reference register, still read them as met.
proc upsize_port_trees {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set changed {}
    if {![info exists ::env(ECO_UPSIZE_PORT_TREES)]} {
        return $changed
    }
    foreach port $::env(ECO_UPSIZE_PORT_TREES) {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "ECO: no port $port"
        }
        set front [list [$bterm getNet]]
        set seen [dict create]
        set count 0
        while {[llength $front] > 0} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[dict exists $seen [$inst getName]]} {
                        continue
                    }
                    dict set seen [$inst getName] 1
                    set master [[$inst getMaster] getName]
                    set passing [regexp {^(hold|input)} [$inst getName]]
                    if {!$passing && ![regexp {^sg13g2_(buf|inv)_[0-9]+$|^sg13g2_nand2b_1$} $master]} {
                        continue
                    }
                    if {!$passing} {
                        set target [expr {$master eq "sg13g2_nand2b_1" ? "sg13g2_nand2b_2" : [regsub {_[0-9]+$} $master _4]}]
                        if {$target ne $master && ![regexp {_(8|16)$} $master]} {
                            $inst setDoNotTouch 0
                            $inst swapMaster [$db findMaster $target]
                            lappend changed $inst
                            incr count
                        }
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set front $next
        }
        puts "ECO: $port fanout tree, $count cells upsized"
    }
    return $changed
}

# With ECO_PORT_WINDOW set, a stream input whose setup misses the repair's
# margin loses hold cells in series at its pin, each tried in turn, where
# every path from the pin keeps ECO_PORT_HOLD_MARGIN of hold at both
# corners without it; a cell whose removal costs more is put back. The tree
# stage padded res_ready for hold against port registers that the port
# window then moved earlier, and v3-6 read it 0.33 ns over hold at the fast
# corner while it missed setup by 0.16 ns at the slow one. A net changed
# here is timed without wires until it is routed, which reads hold early.
# Returns the nets to route again.
proc bypass {block inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    $inst setDoNotTouch 0
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst} {
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $kept
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return $input
}

proc restore {block name master input loads} {
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $output
        $load setDoNotTouch $kept
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $inst setPlacementStatus PLACED
    return $output
}

proc trim_port_hold {setup_margin hold_margin} {
    set block [ord::get_db_block]
    set nets {}
    foreach port [get_ports {win_valid win_last win_data[*] tail_valid tail_last tail_data[*] res_ready}] {
        set name [get_full_name $port]
        set worst [lindex [find_timing_paths -from $port -path_delay max] 0]
        if {$worst eq "" || [get_property $worst slack] >= $setup_margin} {
            continue
        }

        # Hold cells in series from the pin
        set chain {}
        set net [[$block findBTerm $name] getNet]
        while {[llength [$net getITerms]] == 1} {
            set inst [[lindex [$net getITerms] 0] getInst]
            if {![string match hold* [$inst getName]]} {
                break
            }
            lappend chain [$inst getName]
            set net [[$inst findITerm X] getNet]
        }

        foreach cell $chain {
            set inst   [$block findInst $cell]
            set master [[$inst getMaster] getName]
            set loads  {}
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {[$iterm getInst] ne $inst} {
                    lappend loads $iterm
                }
            }
            set input [bypass $block $inst]
            set hold  [lindex [find_timing_paths -from $port -path_delay min] 0]
            set slack [expr {$hold eq "" ? Inf : [get_property $hold slack]}]
            if {$slack < $hold_margin} {
                lappend nets [[restore $block $cell $master $input $loads] getName]
                puts [format "ECO: %s keeps %s, hold %.3f ns without it" $name $cell $slack]
                continue
            }
            puts [format "ECO: %s loses %s (%s), hold %.3f ns" $name $cell $master $slack]
            if {[$input getName] ni $nets} {
                lappend nets [$input getName]
            }
        }
    }
    return $nets
}

# With ECO_CORE_WINDOW set as well, the core registers are brought into
# that window, on the repair's own extraction, less ECO_CORE_GUARD below
# and above it (ECO_PORT_GUARD at both ends by default). Without the branch
# steps of an earlier layout the core spread 2.182 to 2.502 ns on v3-10:
# the ingress and egress branches early as a whole, and the register file's
# branch late. A branch that reaches past the window is moved towards it by
# resizing its buffer and the delay cells ahead of it, one cell at a time,
# as far as its other end allows (shift_chain). Each node of the stock tree
# whose registers, through the clock gate copies, still reach past the
# window then takes the strength of its own function that brings the
# registers below its parent nearest the window, where the slew at its
# loads stays under ECO_LEAF_SLEW, top down, in two passes. Returns the
# changed cells.
proc branch_of {inst branches cache_name} {
    upvar #0 $cache_name cache
    set trail {}
    set branch ""
    for {set depth 0} {$depth < 24 && $inst ne "NULL"} {incr depth} {
        set name [$inst getName]
        if {[dict exists $cache $name]} {
            set branch [dict get $cache $name]
            break
        }
        lappend trail $name
        if {[regexp {^clk_(\w+)_buffer$} $name -> region] && $region in $branches} {
            set branch $region
            break
        }
        set feed ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set feed [$iterm getNet]
            }
        }
        set inst NULL
        if {$feed ne ""} {
            foreach iterm [$feed getITerms] {
                if {[$iterm isOutputSignal]} {
                    set inst [$iterm getInst]
                }
            }
        }
    }
    foreach name $trail {
        dict set cache $name $branch
    }
    return $branch
}

# Resizes the cells of a chain one at a time, each time the one swap that
# brings the registers' mean nearest the shift, until no swap comes nearer
# by 2 ps or four cells have changed. A swap must keep the move between
# low and high, so that the branch's other end stays in the window: the
# register file's buffer at its next strength moved it 0.079 ns where
# 0.044 ns was asked (v3-11, v3-17). The cell that the shared parent drives
# may change only where the other registers, a sample of which is given,
# move by 3 ps or less: on v3-16 larger cells there loaded the core logic
# buffer and moved every branch below it 0.023 ns later, which took a
# sequencer path into an SRAM data gate 0.006 ns past setup.
proc shift_chain {chain pins shift masters others low high} {
    set db [ord::get_db]
    set start [mean_arrival $pins]
    set rest  [mean_arrival $others]
    set goal [expr {$start + $shift}]
    set changed {}
    for {set step 0} {$step < 4} {incr step} {
        set missed [expr {abs($goal - [mean_arrival $pins])}]
        set best {}
        foreach cell $chain {
            set own [[$cell getMaster] getName]
            foreach master $masters {
                if {$master eq $own || ($cell eq [lindex $chain 0] && $master ni {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16})} {
                    continue
                }
                $cell swapMaster [$db findMaster $master]
                set mean [mean_arrival $pins]
                set miss [expr {abs($goal - $mean)}]
                set moved [expr {$mean - $start}]
                if {$miss < $missed - 0.002 && $moved >= $low && $moved <= $high
                    && ($cell ne [lindex $chain end] || abs([mean_arrival $others] - $rest) <= 0.003)} {
                    set missed $miss
                    set best [list $cell $master]
                }
            }
            $cell swapMaster [$db findMaster $own]
        }
        if {[llength $best] == 0} {
            break
        }
        lassign $best cell master
        puts "ECO: [$cell getName] [[$cell getMaster] getName] -> $master"
        $cell swapMaster [$db findMaster $master]
        if {$cell ni $changed} {
            lappend changed $cell
        }
    }
    return [list $changed [expr {[mean_arrival $pins] - $start}]]
}

proc inst_of_pin {block pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

# How far a group of arrivals reaches past the window less its guards.
proc window_miss {values floor ceiling} {
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    expr {max(0.0, $floor - $least) + max(0.0, $most - $ceiling)}
}

# How far the registers lie past the window less its guards, summed over
# each register on its own
proc register_miss {pins floor ceiling} {
    set sum 0.0
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        set sum [expr {$sum + max(0.0, $floor - $value) + max(0.0, $value - $ceiling)}]
    }
    return $sum
}

proc balance_core_branches {masters} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    lassign $::env(ECO_CORE_WINDOW) low high
    set guard [expr {[info exists ::env(ECO_PORT_GUARD)] ? $::env(ECO_PORT_GUARD) : 0.02}]
    set guards [list $guard $guard]
    if {[info exists ::env(ECO_CORE_GUARD)]} {
        set guards $::env(ECO_CORE_GUARD)
    }
    set floor   [expr {$low + [lindex $guards 0]}]
    set ceiling [expr {$high - [lindex $guards end]}]
    set slew_limit [expr {[info exists ::env(ECO_LEAF_SLEW)] ? $::env(ECO_LEAF_SLEW) : 0.10}]
    set branches {}
    foreach inst [$block getInsts] {
        if {[regexp {^clk_(\w+)_buffer$} [$inst getName] -> region]
            && ![regexp {(group|trunk\d+|core_column|core_logic|port|_u_macro|_delay\d+|_split\d+)$} $region]
            && ![string match u_* $region]} {
            lappend branches $region
        }
    }
    set ::branch_cache [dict create]
    set pins_of [dict create]
    set node_pins [dict create]
    set parent_of [dict create]
    set depth_of [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set name [get_full_name $pin]
        if {[regexp {/A_CLK$|^u_(win|tail|res)_port\.|^spare_(win|tail|res)_port_} $name]} {
            continue
        }
        set inst [inst_of_pin $block $pin]
        set net [[$inst findITerm CLK] getNet]
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        set branch [branch_of $driver $branches ::branch_cache]
        if {$branch ne ""} {
            dict lappend pins_of $branch $pin
        }
        # The nodes of the stock tree above the register: from the cell that
        # drives its clock pin or, behind a clock gate copy, the gate's own
        # clock pin, up to the branch's buffer.
        if {$driver ne "NULL" && [string match sg13g2_*lgcp_* [[$driver getMaster] getName]]} {
            set gate $driver
            set driver NULL
            foreach other [[[$gate findITerm CLK] getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
        }
        set child ""
        while {$driver ne "NULL" && [string match clkbuf_* [$driver getName]]
               && [regexp {^sg13g2_(inv|buf)_(1|2|4|8|16)$} [[$driver getMaster] getName]]} {
            set name [$driver getName]
            dict lappend node_pins $name $pin
            if {$child ne ""} {
                dict set parent_of $child $name
            }
            if {![dict exists $depth_of $name]} {
                dict set depth_of $name 0
            }
            set child $name
            set feed [[$driver findITerm A] getNet]
            set driver NULL
            foreach other [$feed getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
        }
    }
    # Depth from the top of each branch's stock tree
    dict for {name pins} $node_pins {
        set depth 0
        set node $name
        while {[dict exists $parent_of $node]} {
            set node [dict get $parent_of $node]
            incr depth
        }
        dict set depth_of $name $depth
    }
    set changed {}
    dict for {branch pins} $pins_of {
        set values [lmap pin $pins {get_property $pin arrival_max_rise}]
        set least [tcl::mathfunc::min {*}$values]
        set most  [tcl::mathfunc::max {*}$values]
        if {$least < $floor} {
            set move_low  0.0
            set move_high [expr {$ceiling - $most}]
            set shift [expr {min($floor - $least, $move_high)}]
        } elseif {$most > $ceiling} {
            set move_low  [expr {$floor - $least}]
            set move_high 0.0
            set shift [expr {max($ceiling - $most, $move_low)}]
        } else {
            continue
        }
        if {abs($shift) < 0.005} {
            continue
        }
        set others {}
        set index 0
        dict for {other other_pins} $pins_of {
            if {$other ne $branch} {
                foreach pin $other_pins {
                    if {[incr index] % 8 == 0} {
                        lappend others $pin
                    }
                }
            }
        }
        set chain {}
        set cell [$block findInst clk_${branch}_buffer]
        while {$cell ne "NULL"} {
            lappend chain $cell
            set feed [[$cell findITerm A] getNet]
            set cell NULL
            foreach iterm [$feed getITerms] {
                if {[$iterm isOutputSignal] && [string match clk_${branch}_delay*_buffer [[$iterm getInst] getName]]} {
                    set cell [$iterm getInst]
                }
            }
        }
        foreach cell $chain {
            $cell setDoNotTouch 0
        }
        lassign [shift_chain $chain $pins $shift $masters $others $move_low $move_high] cells moved
        foreach cell $chain {
            $cell setDoNotTouch 1
        }
        puts [format "ECO: core branch %s %.3f to %.3f ns, moved %.3f ns (asked %.3f ns) with %d cells" \
                  $branch $least $most $moved $shift [llength $cells]]
        lappend changed {*}$cells
    }
    # Resizing a leaf loads its parent, which moves the leaves beside it, so
    # the leaves are read again in a second pass.
    # A node's strength loads its parent and moves the nodes beside it: on
    # v3-15 and v3-18 the x16 leaves of the register file took their
    # neighbors past the window, and on v3-19 and v3-20 leaves alone left
    # it 0.02 ns past. Every node of the stock tree whose registers reach
    # past the window may take another strength of its function, top down,
    # judged on how far all the registers below its parent lie past the
    # window, each on its own.
    set nodes [lsort -command [list apply {{depths a b} {
        expr {[dict get $depths $a] - [dict get $depths $b]}}} $depth_of] [dict keys $node_pins]]
    set trimmed 0
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach name $nodes {
            set pins [dict get $node_pins $name]
            set values [lmap pin $pins {get_property $pin arrival_max_rise}]
            if {[window_miss $values $floor $ceiling] <= 0.0} {
                continue
            }
            set scope [expr {[dict exists $parent_of $name] ? [dict get $node_pins [dict get $parent_of $name]] : $pins}]
            set before [register_miss $scope $floor $ceiling]
            set node [$block findInst $name]
            set own [[$node getMaster] getName]
            regexp {^sg13g2_(inv|buf)_} $own -> kind
            set out [expr {$kind eq "inv" ? "Y" : "X"}]
            set load_pins [get_pins -of_objects [get_nets -of_objects [get_pins $name/$out]] -filter "direction == input"]
            set slew_before [tcl::mathfunc::max {*}[lmap pin $load_pins {get_property $pin slew_max}]]
            set best $own
            set missed $before
            set kept [$node isDoNotTouch]
            $node setDoNotTouch 0
            foreach size {1 2 4 8 16} {
                set master sg13g2_${kind}_$size
                if {$master eq $own} {
                    continue
                }
                $node swapMaster [$db findMaster $master]
                set slew [tcl::mathfunc::max {*}[lmap pin $load_pins {get_property $pin slew_max}]]
                set miss [register_miss $scope $floor $ceiling]
                if {$miss < $missed - 0.002 && $slew <= max($slew_limit, $slew_before)} {
                    set missed $miss
                    set best $master
                }
            }
            $node swapMaster [$db findMaster $best]
            $node setDoNotTouch $kept
            if {$best ne $own} {
                set values [lmap pin $pins {get_property $pin arrival_max_rise}]
                puts [format "ECO: core node %s (depth %d) %s -> %s, %d registers %.3f to %.3f ns (%.3f ns past the window in its parent's %d, %.3f before)" \
                          $name [dict get $depth_of $name] $own $best [llength $pins] [tcl::mathfunc::min {*}$values] \
                          [tcl::mathfunc::max {*}$values] $missed [llength $scope] $before]
                if {$node ni $changed} {
                    lappend changed $node
                }
                incr trimmed
            }
        }
    }
    set values [lmap pin [lsort -unique [concat {*}[dict values $node_pins] {*}[dict values $pins_of]]] \
                    {get_property $pin arrival_max_rise}]
    puts [format "ECO: core registers %.3f to %.3f ns on this extraction after %d nodes resized, aimed at %.3f to %.3f ns" \
              [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $trimmed $floor $ceiling]
    return $changed
}

# The changes above, with the nets that they touch routed again, in one
# round. It runs ahead of the repair round where ECO_PORT_WINDOW is set,
# so that the repair times the port clocks as they will stand, and after
# the shift round otherwise.
proc port_round {} {
    global moves reroute shift leaf_delays

    # ECO_PORT_WINDOW gives the stream port registers' window in ns. The
    # repair then takes its values from this layout alone: it reads the port
    # registers' arrivals on its own extraction and, where they spread wider
    # than the window less ECO_PORT_GUARD at each end, gives each clock net of
    # port registers that lies under that range a delay cell ahead of those
    # registers; it then moves the port group so that the middle of the range
    # lies in the middle of the window. Its extraction read v3-2 0.013 to
    # 0.027 ns later than sign-off's.
    set net_delays {}
    if {[info exists ::env(ECO_PORT_WINDOW)]} {
        lassign $::env(ECO_PORT_WINDOW) window_low window_high
        set guard [expr {[info exists ::env(ECO_PORT_GUARD)] ? $::env(ECO_PORT_GUARD) : 0.02}]
        set allowed [expr {$window_high - $window_low - 2.0 * $guard}]
        set values [lmap pin [port_clock_pins] {get_property $pin arrival_max_rise}]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set floor [expr {$high - $allowed}]
        if {$low < $floor} {
            set by_net [dict create]
            foreach pin [port_clock_pins] {
                dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
            }
            dict for {net pins} $by_net {
                set least [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
                if {$least < $floor} {
                    lappend net_delays $net [expr {$high - $allowed / 2.0 - [mean_arrival $pins]}]
                }
            }
            set low $floor
        }
        set shift [expr {($window_low + $window_high) / 2.0 - ($low + $high) / 2.0}]
        if {abs($shift) < 0.005} {
            set shift 0.0
        }
        puts [format "ECO: stream port registers %.3f to %.3f ns on this extraction, %d nets to delay, shift %.3f ns" \
                  [tcl::mathfunc::min {*}$values] $high [expr {[llength $net_delays] / 2}] $shift]
    }

    set incremental 0
    set upsize [expr {[info exists ::env(ECO_UPSIZE_PORT_TREES)] ? $::env(ECO_UPSIZE_PORT_TREES) : {}}]
    if {$shift != 0.0 || [llength $leaf_delays] > 0 || [llength $upsize] > 0 || [llength $net_delays] > 0
        || [info exists ::env(ECO_PORT_WINDOW)]} {
        remove_fillers
        global_route -start_incremental
        set incremental 1
        set block [ord::get_db_block]
        set db    [ord::get_db]
        set port_pins [port_clock_pins]
        set start [mean_arrival $port_pins]
        puts [format "ECO: stream port registers, mean clock arrival %.3f ns" $start]
        set changed {}

        # The port group: its buffer and the delay cells ahead of it
        set chain {}
        set cell [$block findInst clk_port_group_buffer]
        while {$cell ne "NULL"} {
            lappend chain $cell
            set feed [[$cell findITerm A] getNet]
            set cell NULL
            foreach iterm [$feed getITerms] {
                if {[$iterm isOutputSignal] && [string match clk_port_group_delay*_buffer [[$iterm getInst] getName]]} {
                    set cell [$iterm getInst]
                }
            }
        }
        set masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2
                     sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
        # The tree's cells are kept from repair; this stage alone changes them.
        foreach cell $chain {
            $cell setDoNotTouch 0
        }
        if {$shift != 0.0} {
            # Every choice of one or two cells of the chain and their masters
            set options {}
            foreach cell $chain {
                set own [[$cell getMaster] getName]
                set list {}
                foreach master $masters {
                    if {$master ne $own && !($cell eq [lindex $chain 0] && $master ni {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16})} {
                        lappend list $master
                    }
                }
                lappend options [list $cell $own $list]
            }
            set missed [expr {abs($shift)}]
            set best {}
            foreach first $options {
                lassign $first cell_a own_a list_a
                foreach master_a $list_a {
                    $cell_a swapMaster [$db findMaster $master_a]
                    set miss [expr {abs($start + $shift - [mean_arrival $port_pins])}]
                    if {$miss < $missed - 0.002} {
                        set missed $miss
                        set best [list $cell_a $master_a]
                    }
                    foreach second $options {
                        lassign $second cell_b own_b list_b
                        if {[lsearch -exact $options $second] <= [lsearch -exact $options $first]} {
                            continue
                        }
                        foreach master_b $list_b {
                            $cell_b swapMaster [$db findMaster $master_b]
                            set miss [expr {abs($start + $shift - [mean_arrival $port_pins])}]
                            if {$miss < $missed - 0.002} {
                                set missed $miss
                                set best [list $cell_a $master_a $cell_b $master_b]
                            }
                        }
                        $cell_b swapMaster [$db findMaster $own_b]
                    }
                }
                $cell_a swapMaster [$db findMaster $own_a]
            }
            foreach {cell master} $best {
                puts "ECO: [$cell getName] [[$cell getMaster] getName] -> $master"
                $cell swapMaster [$db findMaster $master]
                lappend changed $cell
            }
            puts [format "ECO: port group shift %.3f ns, asked %.3f ns" [expr {[mean_arrival $port_pins] - $start}] $shift]
        }

        # Delay cells ahead of leaf buffers
        foreach {name delay} $leaf_delays {
            set leaf [$block findInst $name]
            if {$leaf eq "NULL"} {
                error "ECO: no leaf buffer $name"
            }
            set loads {}
            foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                }
            }
            set before [mean_arrival $loads]
            $leaf setDoNotTouch 0
            set input [$leaf findITerm A]
            set feed  [$input getNet]
            set net   [odb::dbNet_create $block ${name}_eco_delay]
            $net setSigType CLOCK
            set cell  [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] ${name}_eco_delay_buffer]
            $input disconnect
            $input connect $net
            [$cell findITerm A] connect $feed
            [$cell findITerm X] connect $net
            $cell setLocation {*}[$leaf getLocation]
            $cell setPlacementStatus PLACED
            set best   sg13g2_buf_1
            set missed Inf
            foreach master $masters {
                $cell swapMaster [$db findMaster $master]
                set miss [expr {abs($before + $delay - [mean_arrival $loads])}]
                if {$miss < $missed} {
                    set missed $miss
                    set best $master
                }
            }
            $cell swapMaster [$db findMaster $best]
            puts [format "ECO: %s delayed by %.3f ns (asked %.3f ns) with %s" $name \
                      [expr {[mean_arrival $loads] - $before}] $delay $best]
            lappend changed $cell $leaf
            $leaf setDoNotTouch 1
            $cell setDoNotTouch 1
        }
        # Delay cells ahead of the port registers of a clock net
        foreach {name delay} $net_delays {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            }
            set loads {}
            set pins {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(u_(win|tail|res)_port\.|spare_(win|tail|res)_port_)} [[$iterm getInst] getName]]} {
                    lappend loads $iterm
                    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                }
            }
            set before [mean_arrival $pins]
            set index  [llength $changed]
            set output [odb::dbNet_create $block clk_port_eco_delay$index]
            $output setSigType CLOCK
            set cell [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] clk_port_eco_delay${index}_buffer]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output
            }
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $output
            $cell setLocation {*}[[[lindex $loads 0] getInst] getLocation]
            $cell setPlacementStatus PLACED
            set best   sg13g2_buf_1
            set missed Inf
            foreach master $masters {
                $cell swapMaster [$db findMaster $master]
                set miss [expr {abs($before + $delay - [mean_arrival $pins])}]
                if {$miss < $missed} {
                    set missed $miss
                    set best $master
                }
            }
            if {$missed >= $delay} {
                foreach iterm $loads {
                    $iterm disconnect
                    $iterm connect $net
                }
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $output
                puts [format "ECO: %s registers left as they are, no cell comes nearer %.3f ns" $name $delay]
                continue
            }
            $cell swapMaster [$db findMaster $best]
            puts [format "ECO: %s registers delayed by %.3f ns (asked %.3f ns) with %s" $name \
                      [expr {[mean_arrival $pins] - $before}] $delay $best]
            lappend changed $cell
            $cell setDoNotTouch 1
        }
        foreach cell $chain {
            $cell setDoNotTouch 1
        }
        foreach cell [upsize_port_trees] {
            lappend changed $cell
        }
        foreach cell $changed {
            foreach name [nets_of $cell] {
                if {$name ni $reroute} {
                    lappend reroute $name
                }
            }
        }
        if {[info exists ::env(ECO_PORT_WINDOW)]} {
            set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
            foreach name [trim_port_hold $setup_margin $::env(ECO_PORT_HOLD_MARGIN)] {
                if {$name ni $reroute} {
                    lappend reroute $name
                }
            }
        }
        set ::eco_port_start $start
    }

    if {[llength $moves] > 0 || [llength $reroute] > 0} {
        if {!$incremental} {
            remove_fillers
            global_route -start_incremental
        }
        set block [ord::get_db_block]
        foreach {name sites} $moves {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "ECO: no cell $name to move"
            }
            set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $sites * $site_width}] $y
            puts "ECO: $name moved by $sites sites"
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $reroute} {
                    lappend reroute [$net getName]
                }
            }
        }
        if {[llength $moves] > 0 || $shift != 0.0 || [llength $leaf_delays] > 0 || [llength $upsize] > 0
            || [llength $net_delays] > 0} {
            detailed_placement
            check_placement
        }
        foreach name $reroute {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                error "ECO: no net $name to route again"
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "ECO: $name routed again"
        }
        global_route -end_incremental
        detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_reroute_drc.rpt \
            -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
        filler_placement $::env(FILL_CELLS)
        check_placement
        global_connect
        extract_and_report "after the nets routed again"
        if {[info exists ::eco_port_start]} {
            set values [lmap pin [port_clock_pins] {get_property $pin arrival_max_rise}]
            puts [format "ECO: stream port registers on the extracted wires, %.3f to %.3f ns, mean %.3f ns (%.3f before)" \
                      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                      [mean_arrival [port_clock_pins]] $::eco_port_start]
        }
    }
}

if {[info exists ::env(ECO_PORT_WINDOW)]} {
    port_round
}


# ==========================================================================
# Repair round
# ==========================================================================

# Slew and capacitance limits are aimed 15% short, so that nets that the
# repair estimates before the next extraction still pass. A layout may ask
# for a larger setup margin where sign-off's extraction reads it worse.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set limit_margin 15

# A round runs only where extracted timing or a limit misses, because each
# detailed route of the whole block follows even for a few cells.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
puts [format "ECO: setup %.3f ns, hold %.3f ns, %d slew misses" $setup_slack $hold_slack $slew_misses]

if {$setup_slack < $setup_margin || $hold_slack < 0 || $slew_misses > 0} {
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    check_placement
    global_route -end_incremental

    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    extract_and_report "after the ECO"
}

# The later stages read the functional SDC, so it is written before the
# shift round below takes its place.
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ==========================================================================
# Shift-mode hold round
# ==========================================================================

# The chains' hold was repaired after the tree on placement wires. A scan_in
# port path came out 10 ps short at sign-off's fast corner on the first
# layout with the new chains, so the shift SDC is read once more on the
# extracted wires and any miss is repaired with the same margin.
set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_SDC)
foreach {corner scale} $::corner_scales {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.$corner.spef
}
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: shift mode hold %.3f ns" $shift_hold]

if {$shift_hold < $::env(SHIFT_HOLD_MARGIN)} {
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    check_placement
    global_route -end_incremental

    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_shift_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    extract_and_report "after the shift round"
}

if {![info exists ::env(ECO_PORT_WINDOW)]} {
    port_round
}

# ==========================================================================
# Core clock round
# ==========================================================================

# With ECO_CORE_WINDOW set, the core registers' clock is brought into its
# window (balance_core_branches above) last, and only clock cells change.
# The session holds the shift constraints by then; the registers' clock
# arrivals are those of the functional mode, on the same propagated tree
# (v3-13 read the same branch arrivals ahead of the shift round). Ahead of
# the repair (v3-12), the repair that followed gave res_ready one hold cell
# more than sign-off needed (0.259 ns of hold at sign-off's fast corner with
# it); ahead of the shift round (v3-13), that round's hold repair, which
# does not see the functional setup, gave it another. Each cost res_ready
# about 0.08 ns of setup at the slow corner, which then missed by 0.009 and
# 0.018 ns. The other cells are locked while the changed ones are legalized,
# and the nets of the changed cells are routed again. Sign-off judges what
# the moved registers' paths gain or lose.
# A round's cells are sized on the wires that their nets had before, and
# once routed again the wrapper registers of u_wm0 read 0.04 ns later
# (v3-22), so a second round follows on the new extraction where the first
# changed any cell.
set core_rounds [expr {[info exists ::env(ECO_CORE_WINDOW)] ? 2 : 0}]
for {set core_round 0} {$core_round < $core_rounds} {incr core_round} {
    remove_fillers
    global_route -start_incremental
    set core_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2
                      sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set core_cells [balance_core_branches $core_masters]
    set core_nets {}
    foreach cell $core_cells {
        foreach name [nets_of $cell] {
            if {$name ni $core_nets} {
                lappend core_nets $name
            }
        }
    }
    if {[llength $core_cells] > 0} {
        set locked {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {$inst ni $core_cells && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set_placement_padding -global -left 0 -right 0
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement
        foreach name $core_nets {
            set wire [[[ord::get_db_block] findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    global_route -end_incremental
    if {[llength $core_cells] > 0} {
        detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_core_drc.rpt \
            -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    }
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    extract_and_report "after core clock round [expr {$core_round + 1}], shift mode"
    puts [format "ECO: %d clock cells changed, %d nets routed again" [llength $core_cells] [llength $core_nets]]
    if {[llength $core_cells] == 0} {
        break
    }
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
