# ==========================================================================
# write_def.tcl: a saved stage written out as DEF and Verilog
# ==========================================================================

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_VERILOG)
