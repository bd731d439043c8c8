# ==========================================================================
# ci_checks.tcl: constraints, macros and supplies after placement
# ==========================================================================

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)

set block [ord::get_db_block]
set failures 0

proc fail {text} {
    upvar #0 failures failures
    puts "CHECK FAIL: $text"
    incr failures
}

# ==========================================================================
# Constraints
# ==========================================================================

# Names that match nothing show as warnings while the SDC is read; the make
# rule fails on them from the log.
with_output_to_variable setup_report {
    check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    fail "check_setup reports unclocked parts, loops or clock faults"
}

# The first flop of each chain has only scan_in behind its scan data pin,
# which the functional SDC cuts with a written false path. Such an endpoint
# is listed as excepted; any other unconstrained endpoint fails.
with_output_to_variable endpoint_report {
    check_setup -verbose -unconstrained_endpoints
}
foreach line [split $endpoint_report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set starts [get_fanin -to $pin -startpoints_only -flat]
    set only_scan_in [expr {[llength $starts] > 0}]
    foreach start $starts {
        if {![string match "scan_in*" [get_full_name $start]]} {
            set only_scan_in 0
        }
    }
    if {$only_scan_in} {
        puts "Excepted: $name, reached from scan_in only"
    } else {
        fail "unconstrained endpoint $name"
    }
}

# ==========================================================================
# Macros
# ==========================================================================

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 8} {
    fail "[llength $macros] SRAMs placed, eight expected"
}

# ==========================================================================
# Supplies
# ==========================================================================

# Cells are not yet legal after global placement, so the grid is checked on
# its own and each cell by its supply pins.

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid of $net: $message"
    }
}

puts "CHECKS: $failures failed"
if {$failures > 0} {
    exit 1
}
