# ==========================================================================
# floorplan_final.tcl: scan swap, then the outline from the scan netlist
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/scan_replace.tcl

# The first outline is estimated before the floorplan step resizes cells and
# gives each tied pin its own tie cell. The outline is drawn again from the
# scan netlist as it now stands, so that the starting utilization holds.
source $flow_dir/outline.tcl

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site CoreSite
source $flow_dir/tracks.tcl
source $flow_dir/pins.tcl
