# ==========================================================================
# synth.tcl: gatesyn synthesis of fkf
# ==========================================================================
#
# gatesyn tools/synth.tcl OUT_DIR LANES SDC RTL_FILES..

lassign $argv out_dir lanes sdc_file
set rtl_files [lrange $argv 3 end]

set views    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   slow_1p08V_125C
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist

file mkdir $out_dir
set_thread_count 8

# ==========================================================================
# Libraries
# ==========================================================================

# The flow's copy of the kit's views, which sign-off reads too.
read_liberty $views/lib/sg13g2_stdcell_$corner.lib
read_liberty $views/lib/${sram}_$corner.lib
read_lef -tech $views/lef/sg13g2_tech.lef
read_lef -library $views/lef/sg13g2_stdcell.lef
read_lef -library $views/lef/$sram.lef

# Scan flops come in after the floorplan, so synthesis maps to plain flops
# that have a scan twin. Clock gates stand only where the RTL puts them.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1
              sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ==========================================================================
# Design
# ==========================================================================

read_rtl -top fkf -parameter LANES=$lanes $rtl_files

# Registers pair by name with the RTL, so that the equivalence and RTL
# checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The units stay whole, so that every cell is written under its unit's
# instance name and the floorplan finds each unit by that prefix.
set_keep_hierarchy {fkf_control fkf_skid fkf_ingress fkf_egress fkf_input_buffer
                    fkf_work_memory fkf_sequencer fkf_regfile fkf_lane fkf_mask}

read_sdc -read_dir /opt/signoff $sdc_file

# ==========================================================================
# Build
# ==========================================================================

synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/fkf.v
write_register_record $out_dir/registers.tsv

report_results                 > $out_dir/results.txt
report_cell_usage              > $out_dir/cells.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_checks -path_count 20   > $out_dir/paths.txt
report_self_check              > $out_dir/self_check.txt
