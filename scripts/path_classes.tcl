# ==========================================================================
# path_classes.tcl: failing setup endpoints by path class
# ==========================================================================

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
puts "Wires: extracted, $::env(STAGE_SPEF)"
puts "SDC: $::env(STAGE_SDC), clk period [get_property [get_clocks clk] period] ns"

# ==========================================================================
# Classes
# ==========================================================================

# The first rule that matches the start or the end names the class. The
# order puts the causes that a path crosses ahead of its ends: a write-back
# into an entry counts as write-back wherever it starts.
set classes {
    stream   {Stream ports}
    ahb      {AHB-Lite ports and crossings}
    wb       {Write-back into the entries}
    config   {Configuration into datapath}
    issue    {Sequencer issue into lane operands}
    select   {Register-file read select}
    readdata {Read data into mask and store}
    sram     {SRAM read and write}
    other    {Others}
}

proc path_class {start end clock} {
    set ports {win_* tail_* res_*}
    foreach pattern $ports {
        if {[string match $pattern $start] || [string match $pattern $end]} {
            return stream
        }
    }
    if {[string match h* $start] || [string match h* $end] || $clock eq "hclk"} {
        return ahb
    }
    if {[string match u_regfile.g_entry* $end]} {
        return wb
    }
    if {[string match u_control.cfg_* $start]} {
        return config
    }
    if {[string match *u_issue.issue_* $start]} {
        return issue
    }
    if {[string match u_regfile_port.read_addr* $start]} {
        return select
    }
    if {[string match u_regfile.g_entry* $start]} {
        return readdata
    }
    foreach unit {u_work_memory* u_input_buffer*} {
        if {[string match $unit $start] || [string match $unit $end]} {
            return sram
        }
    }
    return other
}

# ==========================================================================
# Path anatomy
# ==========================================================================

proc is_port {pin} {
    expr {![string match */* [get_full_name $pin]]}
}

proc clock_arrival {pin} {
    set inst [get_cells -of_objects $pin]
    foreach other [get_pins -of_objects $inst -filter "direction == input"] {
        if {[sta::is_clock $other]} {
            return [get_property $other arrival_max_rise]
        }
    }
    return ""
}

# Cells, cell delay, wire delay, largest fanout and the clock skew
# (capture arrival less launch arrival) of one path
proc anatomy {path} {
    set points [get_property $path points]
    set first  [get_property [lindex $points 0] pin]
    set launch [get_property [lindex $points 0] arrival]
    set cells 0
    set cell_delay 0.0
    set weak_delay 0.0

    # A register's path starts at its output, so its clock-to-output delay
    # is counted from the arrival at its clock pin.
    set launch_clock ""
    if {![is_port $first]} {
        set launch_clock [clock_arrival $first]
    }
    if {$launch_clock ne ""} {
        incr cells
        set cell_delay [expr {$launch - $launch_clock}]
    }
    set wire_delay 0.0
    set fanout 0
    set previous ""
    set previous_time $launch
    foreach point $points {
        set pin  [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$time - $previous_time}]
            if {![is_port $pin] && ![is_port $previous]
                && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous]]} {
                incr cells
                set cell_delay [expr {$cell_delay + $step}]
                if {[string match *_1 [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
                    set weak_delay [expr {$weak_delay + $step}]
                }
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    set fanout [expr {max($fanout, $loads)}]
                }
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        set previous $pin
        set previous_time $time
    }
    set end [get_property $path endpoint]
    set skew ""
    if {![is_port $end] && ![is_port $first]} {
        set capture [clock_arrival $end]
    } else {
        set capture ""
    }
    if {$capture ne "" && $launch_clock ne ""} {
        set skew [expr {$capture - $launch_clock}]
    }
    list $cells $cell_delay $weak_delay $wire_delay $fanout $skew
}

# ==========================================================================
# Failing endpoints
# ==========================================================================

foreach {key title} $classes {
    set count($key) 0
    set total($key) 0.0
    set worst($key) ""
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max 0.0 -sort_by_slack]
set listing [open $::env(CLASS_LIST) w]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set clock [get_name [get_property $path endpoint_clock]]
    set key   [path_class $start $end $clock]
    incr count($key)
    set total($key) [expr {$total($key) + $slack}]
    if {$worst($key) eq "" || $slack < [lindex $worst($key) 0]} {
        set worst($key) [list $slack $start $end {*}[anatomy $path]]
    }
    puts $listing [format "%-8s %+8.3f  %s  %s" $key $slack $start $end]
}
close $listing

# ==========================================================================
# Table
# ==========================================================================

puts ""
puts [format "%-40s %9s %6s %9s" Class "WNS (ns)" Ends "TNS (ns)"]
set all 0
foreach {key title} $classes {
    if {$count($key) == 0} {
        puts [format "%-40s %9s %6d %9s" $title "met" 0 "0"]
        continue
    }
    incr all $count($key)
    puts [format "%-40s %+9.3f %6d %9.2f" $title [lindex $worst($key) 0] $count($key) $total($key)]
}
puts "Failing endpoints: $all"

puts ""
puts "Worst path of each class: cells, cell delay (of it in x1 cells), wire delay (ns), largest fanout, clock skew (ns)"
foreach {key title} $classes {
    if {$count($key) == 0} {
        continue
    }
    lassign $worst($key) slack start end cells cell_delay weak_delay wire_delay fanout skew
    if {$skew eq ""} {
        set skew_text "-"
    } else {
        set skew_text [format %+.3f $skew]
    }
    puts ""
    puts "$title: $start -> $end"
    puts [format "  slack %+.3f, %d cells, cells %.3f (x1 %.3f), wires %.3f, fanout %d, skew %s" \
              $slack $cells $cell_delay $weak_delay $wire_delay $fanout $skew_text]
}
puts "PATH CLASSES DONE"
