# ==========================================================================
# fkf_2.toml: sign-off of release 2.0, a new layout for lower power
# ==========================================================================

include = "signoff/fkf.limits.toml"
name    = "fkf-2"
design  = "build/v2/design.json"

# The sources of release 2.0 are written out by make v2-source. The layout
# is new, from its netlist, on the floorplan that releases 1.0 to 1.2 share.
[files]
synth = "build/v2/synth/fkf.v"
def   = "build/v2/flow/results/ihp-sg13g2/fkf/base/6_final.def"
gds   = "build/v2/flow/results/ihp-sg13g2/fkf/base/6_final.gds"

# ==========================================================================
# Frozen 1.2 outline and pins
# ==========================================================================

# Release 1.2 is the layout of metal-2 (commit 46973e8), which make metal
# builds from this checkout. Chip integration keeps its outline and pins, so
# the new layout must keep them exactly.
[frozen]
start  = "build/metal/flow/results/ihp-sg13g2/fkf/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
except = []
reason = "release 2.0 replaces the layout of 1.2 inside the outline and pins that chip integration holds"

# ==========================================================================
# Power goal
# ==========================================================================

# At most 85% of release 1.2's 64.08 mW on the same workload (signoff-13).
[[goal]]
figure = "power_mw"
max = 54.4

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

# ==========================================================================
# Netlist structure
# ==========================================================================

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock"]
reason = "the AHB-Lite slave ignores the burst, protection and lock signals and takes every transfer as a single one (Mahimahi-FKF Interface, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "htrans[0] only tells BUSY from IDLE and SEQ from NONSEQ, and the slave answers BUSY as IDLE and SEQ as NONSEQ (Mahimahi-FKF Interface, section 3.1)"

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "compute reset, asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer in scan shift, so the port drives the compute reset directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.request", "u_control.acknowledge", "u_control.compute_alive"]
reason = "request, acknowledge and alive flags of the configuration and status handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control.held_*", "u_control.take", "u_control.report_*"]
reason = "held configuration, take flag and status report, held stable while the handshake that enables their capture runs"

# ==========================================================================
# Decks
# ==========================================================================

# The kit's extra rules take the design rule run of this 3.4 mm2 die past
# an hour, so the runs of this configuration check the main rules alone,
# and say so. make drc-extra runs the same check with this key set, in a
# run of its own: on the layout of route-7 (commit 12ed6a1) it ran 862 rules,
# main and extra, and found no marker.
[decks]
extra_rules = false

# ==========================================================================
# Hand-off views
# ==========================================================================

# Written by make views from the final layout and copied into views/2.0/ by
# make views-commit. The check compares the two copies and builds nothing,
# so make views runs before sign-off.
[[rebuilt]]
committed = "views/2.0/fkf.lef"
built     = "build/v2/views/fkf.lef"

[[rebuilt]]
committed = "views/2.0/fkf_slow.lib"
built     = "build/v2/views/fkf_slow.lib"

[[rebuilt]]
committed = "views/2.0/fkf_fast.lib"
built     = "build/v2/views/fkf_fast.lib"

[[rebuilt]]
committed = "views/2.0/fkf_func.sdc"
built     = "build/v2/views/fkf_func.sdc"

[[rebuilt]]
committed = "views/2.0/fkf_shift.sdc"
built     = "build/v2/views/fkf_shift.sdc"
