# ==========================================================================
# setup_paths.tcl: worst setup paths of one mode, slow corner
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
puts "SDC: $::env(STAGE_SDC)"

# ==========================================================================
# Paths
# ==========================================================================

# Recovery checks share the late analysis but are not setup paths, so
# endpoints on a flop's reset pin are left out.
set count $::env(PATH_COUNT)
set ends  {}
foreach path [find_timing_paths -path_delay max -group_path_count [expr {4 * $count}] \
                  -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {[string match */RESET_B $end]} {
        continue
    }
    set start [get_full_name [get_property $path startpoint]]
    lappend ends [list [get_property $path slack] $start $end]
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]

puts [format "Worst %d setup paths, one for each endpoint" $count]
puts [format "%8s  %-60s  %s" Slack Startpoint Endpoint]
foreach entry $ends {
    lassign $entry slack start end
    puts [format "%+8.3f  %-60s  %s" $slack $start $end]
}

if {[llength $ends] < $count} {
    puts "SETUP PATHS FAIL: [llength $ends] paths found, $count asked for"
    exit 1
}
puts "SETUP PATHS DONE"
