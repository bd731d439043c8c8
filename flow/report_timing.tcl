# ==========================================================================
# report_timing.tcl: setup and hold of a placed stage, slow corner
# ==========================================================================

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ==========================================================================
# Summary
# ==========================================================================

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# ==========================================================================
# Worst path of each group
# ==========================================================================

foreach group {clk hclk asynchronous} {
    puts "Group $group"
    report_checks -path_delay max -path_group $group -group_path_count 1 \
        -fields {fanout cap slew} -digits 3
}

# ==========================================================================
# Worst endpoints
# ==========================================================================

report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -format end -digits 3
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3
