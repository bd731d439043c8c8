# ==========================================================================
# post_cts.tcl: port budgets from the tree, then timing repair
# ==========================================================================

# The SDC is read again with the tree in place, so that every port budget
# counts from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
