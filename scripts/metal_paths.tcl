# ==========================================================================
# metal_paths.tcl: timing of the release 1.2 logic at one corner
# ==========================================================================

foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
puts "Wires: extracted, $::env(STAGE_SPEF)"
puts "Corner: $::env(CORNER)"

set faults 0

proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

proc row {label entry} {
    if {$entry eq ""} {
        puts [format "  %-22s no path" $label]
        incr ::faults
        return
    }
    lassign $entry slack start end
    puts [format "  %-22s %+8.3f  %s -> %s" $label $slack $start $end]
    if {$slack < 0} {
        incr ::faults
    }
}

# ==========================================================================
# Used spare flops
# ==========================================================================

# Clock arrival at each flop, and the worst setup and hold paths into its
# data pin and out of its output
puts "\nUsed spare flops"
foreach name $::env(METAL_FLOPS) {
    set clock_pin [get_pins $name/CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    puts [format "%s, clock arrival %.3f ns" $name $arrival]
    row "setup into D" [worst max -to [get_pins $name/D]]
    row "hold into D" [worst min -to [get_pins $name/D]]
    row "setup from Q" [worst max -from $clock_pin]
    row "hold from Q" [worst min -from $clock_pin]
}

# ==========================================================================
# Read data
# ==========================================================================

puts "\nRead data bits that the change feeds"
foreach bit {0 6} {
    set pin [get_pins "u_control.hrdata\[$bit\]\$_DFFE_PN0P_/D"]
    row "hrdata\[$bit\] setup" [worst max -to $pin]
    row "hrdata\[$bit\] hold" [worst min -to $pin]
}

if {$faults > 0} {
    puts "METAL PATHS FAIL: $faults paths missing or missed"
    exit 1
}
puts "METAL PATHS DONE"
