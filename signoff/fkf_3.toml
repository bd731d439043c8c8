# ==========================================================================
# fkf_3.toml: sign-off of release 3.0, the 150 MHz speed grade
# ==========================================================================

include = "signoff/fkf.limits.toml"
name    = "fkf-3"
design  = "design.json"

# The checkout's RTL is release 3.0's. The layout is new, from its netlist,
# on the floorplan that releases 1.0 to 2.0 share.
[files]
synth = "build/v3/synth/fkf.v"
def   = "build/v3/flow/results/ihp-sg13g2/fkf/base/6_final.def"
gds   = "build/v3/flow/results/ihp-sg13g2/fkf/base/6_final.gds"

# ==========================================================================
# Frozen 2.0 outline and pins
# ==========================================================================

# Release 2.0 is the layout of v2-10 (commit 33c7709), which make v2-final
# builds from this checkout. Chip integration keeps its outline and pins, so
# the faster grade must keep them exactly.
[frozen]
start  = "build/v2/flow/results/ihp-sg13g2/fkf/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
except = []
reason = "release 3.0 is a speed grade of 2.0 inside the outline and pins that chip integration holds"

# ==========================================================================
# Goals
# ==========================================================================

# clk at 150 MHz
[[goal]]
figure = "period_ns"
max = 6.66

# Release 2.0's 51.95 mW (signoff-18) scaled to 150 MHz, plus 5% for the
# sizing that the shorter period costs
[[goal]]
figure = "power_mw"
max = 61.6

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ==========================================================================
# Modes
# ==========================================================================

# The functional constraints of 3.0: clk at 6.66 ns, the stream ports
# counted from the DMA neighbor's port registers, and the AHB-Lite input
# paths held to a 2.8 ns setup arc.
[[mode]]
name = "func"
sdc  = ["constraints/fkf_func.sdc"]
vars = { FKF_CLK_PERIOD = "6.66", FKF_NEIGHBOR_TIMING = "1", FKF_AHB_SETUP_ARC = "2.8" }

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

[[crossing]]
scheme = "other"
from   = ["u_reset_sync.release_n"]
to     = ["u_control.acknowledge", "u_control.handshake_age", "u_control.u_request_sync.q", "u_control.u_request_sync.stage"]
modes  = ["func"]
reason = "the compute reset joins hresetn (u_handshake_reset) at the fabric side's handshake registers, which it resets only while hresetn is also low; when it releases them the request has been low since the reset and stays low for 16 clk cycles, so each register already holds its reset value at its input"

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

# Written by make views from the final layout and copied into views/3.0/ by
# make views-commit. The check compares the two copies and builds nothing,
# so make views runs before sign-off.
[[rebuilt]]
committed = "views/3.0/fkf.lef"
built     = "build/v3/views/fkf.lef"

[[rebuilt]]
committed = "views/3.0/fkf_slow.lib"
built     = "build/v3/views/fkf_slow.lib"

[[rebuilt]]
committed = "views/3.0/fkf_fast.lib"
built     = "build/v3/views/fkf_fast.lib"

[[rebuilt]]
committed = "views/3.0/fkf_func.sdc"
built     = "build/v3/views/fkf_func.sdc"

[[rebuilt]]
committed = "views/3.0/fkf_shift.sdc"
built     = "build/v3/views/fkf_shift.sdc"
