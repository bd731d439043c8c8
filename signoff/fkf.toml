# ==========================================================================
# fkf.toml: sign-off configuration of the fkf block
# ==========================================================================

include = "signoff/fkf.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/lanes1/fkf.v"
def   = "build/flow/final.def"
gds   = "build/flow/results/ihp-sg13g2/fkf/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fkf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fkf_shift.sdc"]

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by location after the first global placement"
