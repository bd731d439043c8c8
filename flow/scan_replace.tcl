# ==========================================================================
# scan_replace.tcl: plain flops swapped for scan flops
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# A scan flop has two more pins than its twin, so odb cannot swap the master
# in place. Each flop is rebuilt under its own name with the same nets, and
# its scan data pin loops back to its own output until the chains are
# stitched after the first placement.
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?_[12])$} $plain -> flop]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block "${name}__q"]
    }
    $inst rename "${name}__plain"
    set scan [odb::dbInst_create $block [$db findMaster sg13g2_s$flop] $name]
    odb::dbInst_destroy $inst

    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

puts "Scan replace: $swapped flops swapped"

# ==========================================================================
# Checks
# ==========================================================================

set plain_left [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dfrbp*" *]]
if {$plain_left > 0} {
    error "Scan replace: $plain_left plain flops left"
}

# Clock gates must open for shift, so each test enable follows scan_en,
# directly or through buffers and pairs of inverters.
proc follows_scan_enable {net root} {
    set inverted 0
    for {set depth 0} {$depth < 16 && $net ne $root} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    expr {$net eq $root && !$inverted}
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        if {![follows_scan_enable [[$inst findITerm SCE] getNet] $scan_enable]} {
            error "Scan replace: clock gate [$inst getName] has its test enable off scan_en"
        }
    }
}
