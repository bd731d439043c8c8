# ==========================================================================
# power_split.tcl: register power with and without data activity
# ==========================================================================

# Reads a sign-off run's database, typical-corner extraction, port loads
# and workload activity, and writes each register's power twice: with the
# workload's activity, and with every pin but the clock held still. The
# second figure is the register's clock pin power.

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_ODB)

# The extraction names hierarchy with its own divider.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)
# The activity file fills an array in its own namespace, then sets each pin.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# ==========================================================================
# Registers
# ==========================================================================

set registers {}
foreach inst [sta::network_leaf_instances] {
    if {[regexp {^sg13g2_(s?df|dll)} [get_property $inst ref_name]]} {
        lappend registers $inst
    }
}
puts "POWER SPLIT: [llength $registers] registers"
if {[llength $registers] == 0} {
    error "no registers found"
}

set scene [sta::cmd_scene]
set workload {}
foreach inst $registers {
    lappend workload [lindex [sta::instance_power $inst $scene] 3]
}

# ==========================================================================
# Clock only
# ==========================================================================

# Every register pin but CLK keeps its duty and stops toggling. The duties
# are all read before the first pin is set, since each read after a change
# propagates the activity again.
set still {}
foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} {
            continue
        }
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
set held 0
foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0 $duty
    incr held
}
puts "POWER SPLIT: $held register pins held still"

set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tworkload_w\tclock_pin_w"
foreach inst $registers total $workload {
    set clock_only [lindex [sta::instance_power $inst $scene] 3]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
                     $total $clock_only] \t]
}
close $table
puts "POWER SPLIT DONE"
