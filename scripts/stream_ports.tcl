# ==========================================================================
# stream_ports.tcl: stream port slack against the DMA neighbor
# ==========================================================================

set corner $::env(PORTS_CORNER)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
# A routed stage is timed on its extracted wires when STAGE_SPEF names
# them; otherwise the wires are estimated from placement. Either is done
# before the SDC, whose mean reference reads the clock arrivals.
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
    set wires "extracted, $::env(STAGE_SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from placement"
}

set failures 0

proc fail {text} {
    upvar #0 failures failures
    puts "STREAM PORTS FAIL: $text"
    incr failures
}

# ==========================================================================
# Constraints
# ==========================================================================

# The stream port delays are taken out of the SDC before it is read and
# set again below on the neighbor's clock. Replacing them after the read
# would delete input delays with a reference pin, which can crash the timer.
set port_sets {window_inputs window_outputs tail_inputs tail_outputs result_inputs result_outputs}
set stream [open $::env(STAGE_SDC)]
set sdc_lines [split [read $stream] "\n"]
close $stream
set kept {}
set unparsed {}
set budgets {}
foreach line $sdc_lines {
    if {![regexp {^\s*set_(input|output)_delay\M.*\$(\w+)\s*$} $line -> direction variable] ||
        $variable ni $port_sets} {
        lappend kept $line
    } elseif {[regexp {^\s*set_\w+\s+\{\*\}\$clk_reference\s+-(max|min)\s+([\d.]+)\s+\$\w+\s*$} \
                   $line -> side value]} {
        dict set budgets $variable $side $value
    } elseif {[regexp {^\s*set_\w+\s+\{\*\}\$clk_reference\s+-(max|min)\s+\[expr \{([\d.]+) [-+] \$neighbor_(late|early)\}\]\s+\$\w+\s*$} \
                   $line -> side value]} {
        # A budget moved by the neighbor's offset: this report sets the
        # neighbor's clock itself, so it takes the budget alone.
        dict set budgets $variable $side $value
    } else {
        lappend unparsed [string trim $line]
        lappend kept $line
    }
}
set stream [open $::env(PORTS_SDC) w]
puts $stream [join $kept "\n"]
close $stream

# The clock tree, where there is one, is timed as built, and the SDC then
# reads it as sign-off does. A stage without one is timed on ideal clocks.
set root_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]] \
                    -filter "direction == input"]]
set ::clock_tree_built [expr {$root_loads <= 8}]
read_sdc $::env(PORTS_SDC)
puts "Wires: $wires"
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    puts "Clocks propagated"
} else {
    puts "No clock tree: clocks are ideal"
}
puts [format "SDC: %s, %d stream port delays taken out" $::env(STAGE_SDC) \
          [expr {[llength $sdc_lines] - [llength $kept]}]]
foreach line $unparsed {
    fail "unparsed stream port delay in $::env(STAGE_SDC): $line"
}

# ==========================================================================
# Neighbor's clock
# ==========================================================================

# Constraints as the timer holds them
proc written_sdc {path} {
    write_sdc $path
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream
    return $lines
}

# dma copies the period, waveform and uncertainties of clk
set period ""
set uncertainty [dict create]
foreach line [written_sdc $::env(PORTS_SDC).read] {
    if {[regexp {^create_clock -name clk -period ([\d.]+)(?: -waveform \{([^\}]*)\})? } $line -> period waveform]} {
        if {$waveform eq ""} {
            set waveform [list 0.0 [expr {$period / 2.0}]]
        }
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([\d.]+) (\{clk\}|clk)$} $line -> check value]} {
        dict set uncertainty $check $value
    }
}
if {$period eq ""} {
    fail "no clock clk in $::env(STAGE_SDC)"
    exit 1
}

if {![info exists ::env(NEIGHBOR_NS)] || ![string is double -strict $::env(NEIGHBOR_NS)]} {
    fail "no figure for the neighbor's port register arrival at the $corner corner"
    set neighbor ""
} else {
    set neighbor $::env(NEIGHBOR_NS)
}
# The neighbor's figure is the ideal latency of dma, which the SDC's
# derates leave as it is.
create_clock -name dma -period $period -waveform $waveform
set_clock_latency [expr {$neighbor eq "" ? 0.0 : $neighbor}] [get_clocks dma]
foreach check {setup hold} {
    if {[dict exists $uncertainty $check]} {
        set_clock_uncertainty -$check [dict get $uncertainty $check] [get_clocks dma]
    } else {
        fail "no $check uncertainty on clk"
    }
}
set figure [expr {$neighbor eq "" ? "none" : "[format %.3f $neighbor] ns"}]
puts [format "Neighbor's clock: dma, period %.2f ns, port register arrival %s (NEIGHBOR_NS)" $period $figure]

# ==========================================================================
# Port delays
# ==========================================================================

# With -add_delay a delay that the SDC still holds on a stream port stays,
# so that the check below finds it and the timer deletes nothing.
foreach variable $port_sets {
    if {![info exists ::$variable] || ![dict exists $budgets $variable max] ||
        ![dict exists $budgets $variable min]} {
        fail "the SDC sets no max and min delay on \$$variable"
        continue
    }
    set direction [expr {[string match *_inputs $variable] ? "input" : "output"}]
    foreach side {max min} {
        set_${direction}_delay -clock dma -$side [dict get $budgets $variable $side] -add_delay \
            [set ::$variable]
    }
}

# Each stream port must now hold exactly one delay, on dma and with the
# SDC's max and min, as the constraints are written back.
set delays [dict create]
foreach line [written_sdc $::env(PORTS_SDC).written] {
    if {[regexp {^set_(input|output)_delay\s+([-\d.]+)\s+(.*)\[get_ports \{([^\}]+)\}\]\s*$} \
             $line -> direction value options port]} {
        set clock ""
        regexp {\[get_clocks \{(\w+)\}\]} $options -> clock
        set reference [expr {[string first -reference_pin $options] >= 0 ? "reference" : "edge"}]
        set side [expr {[regexp -- {-min\M} $options] ? "min" : [regexp -- {-max\M} $options] ? "max" : "both"}]
        dict lappend delays $port [list $direction $clock $reference $side [format %.3f $value]]
    }
}

set ports_checked 0
set wrong 0
foreach variable $port_sets {
    if {![info exists ::$variable]} {
        continue
    }
    set direction [expr {[string match *_inputs $variable] ? "input" : "output"}]
    set expected {}
    foreach side {max min} {
        if {[dict exists $budgets $variable $side]} {
            lappend expected [list $direction dma edge $side [format %.3f [dict get $budgets $variable $side]]]
        }
    }
    foreach port [lmap object [set ::$variable] {get_full_name $object}] {
        incr ports_checked
        set found [expr {[dict exists $delays $port] ? [dict get $delays $port] : {}}]
        if {[lsort $found] ne [lsort $expected]} {
            incr wrong
            if {$wrong <= 5} {
                fail "$port holds the delays {$found}, not one $direction delay on dma"
            }
        }
    }
}
if {$wrong > 5} {
    fail "[expr {$wrong - 5}] more stream ports without exactly one delay on dma"
}
puts [format "Stream ports with exactly one delay, on dma: %d of %d" \
          [expr {$ports_checked - $wrong}] $ports_checked]

# ==========================================================================
# Port registers
# ==========================================================================

puts ""
puts "Arrivals: late, rising edge, with the SDC's derates"

set arrivals {}
if {!$::clock_tree_built} {
    fail "no clock tree on clk, so no arrivals at the stream port registers"
}
foreach pin [expr {$::clock_tree_built ? [all_registers -clock clk -clock_pins] : {}}] {
    if {[regexp {^u_(win|tail|res)_port\.} [get_full_name $pin]]} {
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value]} {
            lappend arrivals $value
        } else {
            fail "no arrival at [get_full_name $pin]"
        }
    }
}

puts [format "%-28s %6s %7s %7s %7s" Group Sinks Min Max Mean]
if {[llength $arrivals] == 0} {
    puts [format "%-28s %6s" "Stream port registers" none]
    if {$::clock_tree_built} {
        fail "no stream port registers on clk"
    }
} else {
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts [format "%-28s %6d %7.3f %7.3f %7.3f" "Stream port registers" [llength $arrivals] $low $high $mean]
    if {$neighbor ne ""} {
        puts [format "%-28s %6s %7.3f %7.3f %7.3f" "Neighbor later by" "" \
                  [expr {$neighbor - $low}] [expr {$neighbor - $high}] [expr {$neighbor - $mean}]]
        puts ""
        puts [format "Mean arrival at the stream port registers, %s corner: %.3f ns" $corner $mean]
    }
}

# The SDC counts the other clk ports from this pin
set index [lsearch -exact $::clk_reference -reference_pin]
if {$index >= 0} {
    set reference [lindex $::clk_reference $index+1]
    puts [format "Reference pin of the SDC on clk: %s, %.3f ns" [get_full_name $reference] \
              [get_property $reference arrival_max_rise]]
} else {
    puts "Reference pin of the SDC on clk: none"
}

# ==========================================================================
# Paths
# ==========================================================================

set interfaces [list \
    "window in"  window_inputs  \
    "window out" window_outputs \
    "tail in"    tail_inputs    \
    "tail out"   tail_outputs   \
    "result in"  result_inputs  \
    "result out" result_outputs]

# The far end of a path from or to a port, by its cell where it has one
proc far_end {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} {
        return [get_full_name $pin]
    }
    get_full_name $cell
}

# Every path of each port is found, one to each endpoint, so that a port
# with no path or an unconstrained one shows.
set worst [dict create]
set missing_paths 0
set unconstrained 0
foreach {title variable} $interfaces {
    if {![info exists ::$variable]} {
        continue
    }
    set input [string match *_inputs $variable]
    foreach port [set ::$variable] {
        set name [get_full_name $port]
        foreach {check delay} {setup max hold min} {
            if {$input} {
                set paths [find_timing_paths -from $port -path_delay $delay -unconstrained \
                               -group_path_count 100000 -endpoint_path_count 1]
            } else {
                set paths [find_timing_paths -to $port -path_delay $delay -unconstrained \
                               -group_path_count 100000 -endpoint_path_count 1]
            }
            if {[llength $paths] == 0} {
                incr missing_paths
                if {$missing_paths <= 5} {
                    fail "no $check path at $name"
                }
                continue
            }
            foreach path $paths {
                set slack [get_property $path slack]
                if {![string is double -strict $slack] || abs($slack) > 1e6} {
                    incr unconstrained
                    if {$unconstrained <= 5} {
                        fail "unconstrained $check path at $name"
                    }
                    continue
                }
                set key [list $title $check]
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    set register [far_end [get_property $path [expr {$input ? "endpoint" : "startpoint"}]]]
                    dict set worst $key [list $slack $name $register]
                }
            }
        }
    }
}
if {$missing_paths > 5} {
    fail "[expr {$missing_paths - 5}] more checks at stream ports with no path"
}
if {$unconstrained > 5} {
    fail "[expr {$unconstrained - 5}] more unconstrained paths at stream ports"
}

# ==========================================================================
# Slack
# ==========================================================================

puts ""
puts "Delays and slack in ns, the delays counted from dma"
puts [format "%-11s %6s %10s %10s %8s %8s" Interface Ports "Max delay" "Min delay" Setup Hold]
foreach {title variable} $interfaces {
    if {![info exists ::$variable] || ![dict exists $budgets $variable max]} {
        puts [format "%-11s %6s" $title none]
        continue
    }
    set row [format "%-11s %6d %10.3f %10.3f" $title [llength [set ::$variable]] \
                 [dict get $budgets $variable max] [dict get $budgets $variable min]]
    foreach check {setup hold} {
        if {[dict exists $worst [list $title $check]]} {
            set slack [lindex [dict get $worst [list $title $check]] 0]
            append row [format " %8.3f" $slack]
            if {$slack < 0} {
                fail [format "%s slack %.3f ns on %s" $check $slack $title]
            }
        } else {
            append row [format " %8s" none]
            fail "no $check slack on $title"
        }
    }
    puts $row
}

set width 10
dict for {key path} $worst {
    set width [expr {max($width, [string length [lindex $path 1]])}]
}
puts ""
puts [format "%-11s %-5s %8s  %-*s  %s" Interface Check Slack $width Port Register]
foreach {title variable} $interfaces {
    foreach check {setup hold} {
        if {[dict exists $worst [list $title $check]]} {
            lassign [dict get $worst [list $title $check]] slack port register
            puts [format "%-11s %-5s %8.3f  %-*s  %s" $title $check $slack $width $port $register]
        }
    }
}

# ==========================================================================
# Margins
# ==========================================================================

# Every path of these ports moves one for one with the neighbor's clock,
# so the worst slacks are also the margins of its figure: a later arrival
# eats input setup and output hold, an earlier one input hold and output
# setup.
proc least {keys} {
    upvar #0 worst worst
    set found {}
    foreach key $keys {
        if {![dict exists $worst $key]} {
            return ""
        }
        set slack [lindex [dict get $worst $key] 0]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [join $key " "]]
        }
    }
    return $found
}

set later   {}
set earlier {}
foreach {title variable} $interfaces {
    if {[string match *_inputs $variable]} {
        lappend later [list $title setup]
        lappend earlier [list $title hold]
    } else {
        lappend later [list $title hold]
        lappend earlier [list $title setup]
    }
}
set later   [least $later]
set earlier [least $earlier]
puts ""
if {$later eq "" || $earlier eq "" || $neighbor eq ""} {
    fail "no margins for the neighbor's figure"
} else {
    puts [format "The neighbor's %.3f ns at the %s corner can move %.3f ns later (%s) or %.3f ns earlier (%s)" \
              $neighbor $corner [lindex $later 0] [lindex $later 1] [lindex $earlier 0] [lindex $earlier 1]]
    puts [format "before a path misses, so it may lie from %.3f to %.3f ns." \
              [expr {$neighbor - [lindex $earlier 0]}] [expr {$neighbor + [lindex $later 0]}]]
}

puts ""
if {$failures == 0} {
    puts "STREAM PORTS PASS"
} else {
    puts "STREAM PORTS FAIL: $failures failures"
    exit 1
}
