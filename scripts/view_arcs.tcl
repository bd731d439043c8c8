# ==========================================================================
# view_arcs.tcl: layout timing of a few model arcs
# ==========================================================================

foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_clock_latency -source 0 [all_clocks]

set stream [open $::env(VIEW_OUT) w]
puts $stream "corner $::env(VIEW_CORNER)"

proc record {kind port clock rise_fall value conditions} {
    upvar #0 stream stream
    puts $stream [format "%-13s %-12s %-5s %-4s %10.6f  %s" $kind [get_full_name $port] \
                      [get_name $clock] $rise_fall $value $conditions]
}

proc only_path {path what} {
    if {[llength $path] != 1} {
        error "no path for $what"
    }
    return $path
}

# ==========================================================================
# Setup and hold at the inputs
# ==========================================================================

# The model's setup and hold arcs hold the SDC's derates on the propagated
# tree but no clock uncertainty, from an input delay of 0 on the port's own
# clock and worst over the bit's endpoints, so the same is timed here.
set_clock_uncertainty 0 [all_clocks]

foreach {kind name clock_name} {setup win_data[0] clk  hold haddr[0] hclk} {
    set port  [get_ports $name]
    set clock [get_clocks $clock_name]
    set_input_delay 0 -clock $clock $port
    set period [get_property $clock period]
    set clock_slew [get_property [get_ports $clock_name] slew_max_rise]

    foreach rise_fall {rise fall} {
        set delay [expr {$kind eq "setup" ? "max" : "min"}]
        set path [only_path [find_timing_paths -${rise_fall}_from $port -to $clock -path_delay $delay] \
                      "$kind $name $rise_fall"]
        set start [lindex [get_property $path points] 0]
        if {[get_property $start arrival] != 0} {
            error "$name starts at [get_property $start arrival], not 0"
        }
        set slack [get_property $path slack]
        set margin [expr {$kind eq "setup" ? $period - $slack : -$slack}]
        set data_slew [get_property $port slew_${delay}_$rise_fall]
        record $kind $port $clock $rise_fall $margin "clock_slew=$clock_slew data_slew=$data_slew"
    }
}

# ==========================================================================
# Clock to output
# ==========================================================================

# The output arcs hold no derates, which a top applies to them as cell
# delays, and start at the output net's own load with nothing outside.
unset_timing_derate

set port  [get_ports {res_data[0]}]
set clock [get_clocks clk]
set_load 0 $port
set load [get_property [get_nets -of_objects $port] capacitance]
set clock_slew [get_property [get_ports clk] slew_max_rise]

foreach rise_fall {rise fall} {
    foreach {kind delay} {late_output max early_output min} {
        set path [only_path [find_timing_paths -from $clock -${rise_fall}_to $port -path_delay $delay] \
                      "$kind [get_full_name $port] $rise_fall"]
        record $kind $port $clock $rise_fall [get_property $path arrival] "clock_slew=$clock_slew load=$load"
    }
}

close $stream
