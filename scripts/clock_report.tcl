# ==========================================================================
# clock_report.tcl: clock arrival at every sink, slow corner
# ==========================================================================

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
# A routed stage is timed on its extracted wires when STAGE_SPEF names
# them; otherwise the wires are estimated from placement.
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
    puts "Wires: extracted, $::env(STAGE_SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "Wires: estimated from placement"
}

set limit    $::env(CLOCK_LIMIT_NS)
set failures 0

proc fail {text} {
    upvar #0 failures failures
    puts "CLOCK FAIL: $text"
    incr failures
}

# ==========================================================================
# Tree
# ==========================================================================

# Before the tree is built the clk port drives its sinks through bare nets,
# and the arrivals below are only the estimate of those nets.
set root_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]] \
                    -filter "direction == input"]]
puts "clk port drives $root_loads pins"
if {$root_loads > 8} {
    fail "no clock tree on clk in $::env(STAGE_ODB)"
}

# ==========================================================================
# Sinks
# ==========================================================================

puts "Arrivals: late, rising edge, with the SDC's derates"

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        fail "no arrival at [get_full_name $pin]"
        return 0.0
    }
    return $value
}

set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
set sram_pins {}
foreach sram $srams {
    lappend sram_pins [get_pins -of_objects $sram -filter "name == A_CLK"]
}

# With CLOCK_SPARE_WINDOWS set, the spare flops are held to the window of
# the registers that they would replace: those of the stream port clusters
# to the ports', the rest to the core's.
set spare_windows [expr {[info exists ::env(CLOCK_SPARE_WINDOWS)] && $::env(CLOCK_SPARE_WINDOWS)}]

set groups [dict create port {} core {} spare {} spare_port {} sram {} hclk {}]
set wrappers [dict create]
set sinks [open $::env(CLOCK_SINKS) w]
puts $sinks "pin\tclock\tgroup\tarrival_ns"

set ranked {}

proc record {pin clock group value} {
    upvar #0 sinks sinks groups groups ranked ranked
    set name [get_full_name $pin]
    puts $sinks [format "%s\t%s\t%s\t%.4f" $name $clock $group $value]
    dict lappend groups $group $value
    lappend ranked [list $value $name $group]
}

foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {/A_CLK$} $name]} {
        continue
    }
    set value [arrival $pin]
    if {[regexp {^u_(win|tail|res)_port\.} $name]} {
        record $pin clk port $value
    } elseif {$spare_windows && [regexp {^spare_(win|tail|res)_port_} $name]} {
        record $pin clk spare_port $value
    } elseif {[regexp {^spare_} $name]} {
        record $pin clk spare $value
    } else {
        record $pin clk core $value
    }
    if {[regexp {^(u_\w+\.u_(ib|wm)\w+)\.} $name -> wrapper]} {
        dict lappend wrappers $wrapper $value
    }
}

foreach pin $sram_pins {
    record $pin clk sram [arrival $pin]
}

foreach pin [all_registers -clock hclk -clock_pins] {
    record $pin hclk hclk [arrival $pin]
}
close $sinks

# ==========================================================================
# Groups
# ==========================================================================

proc statistics {values} {
    set count [llength $values]
    set low   [tcl::mathfunc::min {*}$values]
    set high  [tcl::mathfunc::max {*}$values]
    set mean  [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    list $count $low $high $mean [expr {$high - $low}]
}

set titles [dict create \
    port "Stream port registers" \
    core "Core registers" \
    spare "Spare flops" \
    spare_port "Spare flops, ports" \
    sram "SRAM clock pins" \
    hclk "hclk registers"]
set plans [dict create port {2.55 2.70} core {2.20 2.50} spare {} spare_port {} sram {} hclk {}]
if {$spare_windows} {
    dict set titles spare "Spare flops, core"
    dict set plans spare {2.20 2.50}
    dict set plans spare_port {2.55 2.70}
}

# Spare flops stand only in layouts from release 1.1 on.
set optional {spare spare_port}

# A group outside its planned window fails: the neighbor's port registers
# and the core's hold budget are planned on these windows.
set outside {}
puts ""
puts [format "%-24s %6s %7s %7s %7s %7s  %s" Group Sinks Min Max Mean Spread Plan]
dict for {group title} $titles {
    set values [dict get $groups $group]
    if {[llength $values] == 0} {
        if {$group ni $optional} {
            fail "no sinks in group '$title'"
        }
        continue
    }
    lassign [statistics $values] count low high mean spread
    set plan [dict get $plans $group]
    set note ""
    if {[llength $plan] == 2} {
        lassign $plan from to
        set inside [expr {$low >= $from && $high <= $to ? "inside" : "outside"}]
        set note [format "%.2f to %.2f ns, %s" $from $to $inside]
    }
    puts [format "%-24s %6d %7.3f %7.3f %7.3f %7.3f  %s" $title $count $low $high $mean $spread $note]
    if {[llength $plan] == 2 && $inside eq "outside"} {
        lappend outside [format "%s %.3f to %.3f ns, outside the plan's %.2f to %.2f ns" \
                             [string tolower $title] $low $high $from $to]
    }
}

foreach text $outside {
    fail $text
}

if {[llength [dict get $groups port]] > 0} {
    lassign [statistics [dict get $groups port]] count low high mean
    puts ""
    puts [format "Mean arrival at the stream port registers: %.3f ns" $mean]
}

# ==========================================================================
# Limit
# ==========================================================================

set over 0
foreach group {port core spare spare_port sram} {
    foreach value [dict get $groups $group] {
        if {$value > $limit} {
            incr over
        }
    }
}
set highest [tcl::mathfunc::max 0.0 {*}[dict get $groups port] {*}[dict get $groups core] \
                 {*}[dict get $groups spare] {*}[dict get $groups spare_port] {*}[dict get $groups sram]]
puts ""
puts [format "Highest clk arrival %.3f ns, limit %.3f ns, margin %.3f ns" $highest $limit \
          [expr {$limit - $highest}]]
if {$over > 0} {
    fail [format "%d clk sinks above the %.3f ns limit" $over $limit]
}

# ==========================================================================
# Latest sinks
# ==========================================================================

# The two latest sinks of each group, by name
set latest {}
foreach group {port core spare spare_port sram hclk} {
    set members [lsearch -all -inline -exact -index 2 $ranked $group]
    set sorted  [lsort -real -decreasing -index 0 [lsort -index 1 $members]]
    lappend latest {*}[lrange $sorted 0 1]
}
set width [tcl::mathfunc::max 12 {*}[lmap sink $latest {string length [lindex $sink 1]}]]
puts ""
puts [format "%-5s  %-*s %7s" Group $width "Latest sinks" Arrival]
foreach sink $latest {
    lassign $sink value name group
    puts [format "%-5s  %-*s %7.3f" $group $width $name $value]
}

# ==========================================================================
# SRAM offsets
# ==========================================================================

# Each SRAM clock is planned about 1.0 ns ahead of its wrapper registers.
puts ""
puts [format "%-34s %8s %9s %8s" SRAM "A_CLK" Registers Offset]
if {[llength $srams] != 8} {
    fail "[llength $srams] SRAMs found, not 8"
}
foreach sram $srams pin $sram_pins {
    set name [get_full_name $sram]
    set wrapper [regsub {\.u_macro$} $name ""]
    if {![dict exists $wrappers $wrapper]} {
        fail "no registers of $wrapper"
        continue
    }
    set clock [arrival $pin]
    lassign [statistics [dict get $wrappers $wrapper]] count low high mean
    puts [format "%-34s %8.3f %9.3f %8.3f" $name $clock $mean [expr {$mean - $clock}]]
}

puts ""
if {$failures == 0} {
    puts "CLOCK REPORT PASS"
} else {
    puts "CLOCK REPORT FAIL: $failures failures"
    exit 1
}
