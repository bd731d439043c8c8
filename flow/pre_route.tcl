# ==========================================================================
# pre_route.tcl: global route capacity and SRAM antenna diodes
# ==========================================================================

# ==========================================================================
# Capacity
# ==========================================================================

# Set here rather than at the floorplan, where the placer would read them
# too. Metal2 carries the cells' pin access and the SRAM pins, and Metal3
# the channel buses, so these two keep the most room for the detailed router.
set_global_routing_layer_adjustment Metal2           $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3           $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(GRT_ADJUST_UPPER)

# ==========================================================================
# Antenna diodes
# ==========================================================================

# The SRAM abstract has no antenna values, so the antenna check cannot see a
# net that crosses a macro's edge. A diode goes beside every SRAM input and
# beside every gate input that an SRAM output drives.

# The flow sources this file inside a procedure, so the names that the
# procedure below shares are global.
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes       {}

proc add_diode {net spot} {
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "sram_diode[llength $::diodes]"]
    [$diode findITerm A] connect $net
    $diode setLocation {*}$spot
    $diode setPlacementStatus PLACED
    lappend ::diodes $diode
}

set block [ord::get_db_block]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set below [expr {[$macro getOrient] eq "MX" ? 0 : 1}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set y [expr {$below ? [$pin yMin] - [ord::microns_to_dbu 6.0] : [$pin yMax] + [ord::microns_to_dbu 6.0]}]
            add_diode $net [list [$pin xMin] $y]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    add_diode $net [[$load getInst] getLocation]
                }
            }
        }
    }
}
puts "Antenna: [llength $::diodes] diodes at the SRAM edges"

global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement
