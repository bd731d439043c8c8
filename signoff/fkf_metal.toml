# ==========================================================================
# fkf_metal.toml: sign-off of release 1.2, the metal-only ECO on the 1.1 layout
# ==========================================================================

include = "signoff/fkf.limits.toml"
name    = "fkf-metal"
design  = "build/metal/design.json"

# The design description names the patched copy of the sources that make
# metal-source writes. The layout is the metal-only ECO's, and files.synth
# the netlist of the 1.2 RTL, so equiv proves the patched layout against it.
[files]
synth = "build/metal/synth/fkf.v"
def   = "build/metal/flow/results/ihp-sg13g2/fkf/base/6_final.def"
gds   = "build/metal/flow/results/ihp-sg13g2/fkf/base/6_final.gds"

# ==========================================================================
# Frozen 1.1 layout
# ==========================================================================

# Release 1.1 is the layout of eco-7 (commit 1c69ef8), which make eco
# builds from this checkout. The change uses spare cells that stand in the
# 1.1 base layers, so every cell keeps its place and size, the clock tree
# keeps its cells and sinks, and only metal and via layers change.
[frozen]
start  = "build/eco/flow/results/ihp-sg13g2/fkf/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
except = []
reason = "release 1.2 is a metal-only ECO on the routed 1.1 layout, which chip integration holds"

# ==========================================================================
# ECO goals
# ==========================================================================

# No cell is added, removed, moved or resized. The route touches the 14 new
# nets, the 24 nets whose pins changed and 18 neighbours of spare outputs,
# and 41 nets end with wires other than those of 1.1 (metal-2).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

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

# Written by make views from the final layout and copied into views/1.2/ by
# make views-commit. The check compares the two copies and builds nothing,
# so make views runs before sign-off.
[[rebuilt]]
committed = "views/1.2/fkf.lef"
built     = "build/metal/views/fkf.lef"

[[rebuilt]]
committed = "views/1.2/fkf_slow.lib"
built     = "build/metal/views/fkf_slow.lib"

[[rebuilt]]
committed = "views/1.2/fkf_fast.lib"
built     = "build/metal/views/fkf_fast.lib"

[[rebuilt]]
committed = "views/1.2/fkf_func.sdc"
built     = "build/metal/views/fkf_func.sdc"

[[rebuilt]]
committed = "views/1.2/fkf_shift.sdc"
built     = "build/metal/views/fkf_shift.sdc"
