# ==========================================================================
# repair_setup.tcl: setup repair after detailed placement
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Only setup is repaired here. Hold waits for the clock tree, because every
# clock is still ideal and the SRAM inputs get their hold from the early SRAM
# clock, so hold buffers put in now would only cost setup later.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
