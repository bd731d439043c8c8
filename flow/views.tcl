# ==========================================================================
# views.tcl: hand-off timing view of one corner
# ==========================================================================

# One corner a session: with several corners loaded, the fast view took the
# slow corner's clock-to-output and hid hold misses at the top.
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# The model carries the tree's own latency, and the top adds its source.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fkf_$::env(VIEW_CORNER) -cell_name fkf $::env(VIEW_LIB)

if {$::env(VIEW_CORNER) eq "slow"} {
    write_sdc -no_timestamp $::env(VIEW_DIR)/fkf.sdc
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/fkf.lef
}
