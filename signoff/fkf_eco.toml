# ==========================================================================
# fkf_eco.toml: sign-off of release 1.1, the ECO on the 1.0 layout
# ==========================================================================

include = "signoff/fkf.limits.toml"
name    = "fkf-eco"
design  = "build/eco/design.json"

# The design description names the patched copy of the sources that make
# eco-source writes. The layout is the ECO's, and files.synth the netlist of
# the patched RTL, so equiv proves the patched layout against it.
[files]
synth = "build/eco/synth/fkf.v"
def   = "build/eco/flow/results/ihp-sg13g2/fkf/base/6_final.def"
gds   = "build/eco/flow/results/ihp-sg13g2/fkf/base/6_final.gds"

# ==========================================================================
# Frozen 1.0 layout
# ==========================================================================

# Release 1.0 is the layout of route-9 (commit 4cec7da), which make final
# builds from this checkout. The ECO keeps its ports, pins, outline, every
# placed cell and the clock tree.
[frozen]
start  = "build/flow/results/ihp-sg13g2/fkf/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO on the routed 1.0 layout, which chip integration holds"

# The patch removes the cells that fed only the old next-state cones of
# data_index, hreadyout, hresp and hrdata[0] to [11]. The names are the
# patch stage's list of removed cells. The new flops, the leaf buffer that
# the hclk registers needed and the spare flops join the clock tree.
except = [
    # synthesized gates of the old address decode and read multiplexer
    "u_control._2998_", "u_control._2999_", "u_control._3000_", "u_control._3003_",
    "u_control._3021_", "u_control._3238_", "u_control._3243_", "u_control._3245_",
    "u_control._3303_", "u_control._3305_", "u_control._3309_", "u_control._3310_",
    "u_control._3311_", "u_control._3312_", "u_control._3313_", "u_control._3328_",
    "u_control._3343_", "u_control._3344_", "u_control._3354_", "u_control._3356_",
    "u_control._3357_", "u_control._3359_", "u_control._3360_", "u_control._3361_",
    "u_control._3362_", "u_control._3363_", "u_control._3364_", "u_control._3365_",
    "u_control._3366_", "u_control._3367_", "u_control._3368_", "u_control._3369_",
    "u_control._3370_", "u_control._3371_", "u_control._3373_", "u_control._3374_",
    "u_control._3375_", "u_control._3376_", "u_control._3377_", "u_control._3379_",
    "u_control._3394_", "u_control._3477_", "u_control._4093_", "u_control._4094_",
    "u_control._4095_", "u_control._4096_", "u_control._4097_", "u_control._4098_",
    "u_control._4099_", "u_control._4100_", "u_control._4101_", "u_control._4102_",
    "u_control._4109_", "u_control._4118_", "u_control._4122_", "u_control._4123_",
    "u_control._4124_", "u_control._4125_", "u_control._4129_", "u_control._4130_",
    "u_control._4131_", "u_control._4133_", "u_control._4134_", "u_control._4135_",
    "u_control._4137_", "u_control._4141_", "u_control._4142_", "u_control._4143_",
    "u_control._4147_", "u_control._4148_", "u_control._4150_", "u_control._4151_",
    "u_control._4153_", "u_control._4154_", "u_control._4155_", "u_control._4156_",
    "u_control._4158_", "u_control._4159_", "u_control._4162_", "u_control._4165_",
    "u_control._4168_", "u_control._4169_", "u_control._4236_", "u_control._4247_",
    "u_control._4332_", "u_control._4349_", "u_control._4351_", "u_control._4353_",
    "u_control._4695_", "u_control._4696_", "u_control._4697_", "u_control._4698_",
    "u_control._4699_", "u_control._4700_", "u_control._4701_", "u_control._4762_",
    "u_control._4766_", "u_control._4769_", "u_control._4795_", "u_control._4799_",
    "u_control._4800_", "u_control._4811_", "u_control._4836_", "u_control._4859_",
    "u_control._4860_", "u_control._4886_", "u_control._4887_", "u_control._4895_",
    "u_control._4980_", "u_control._5241_", "u_control._5242_", "u_control._5244_",
    "u_control._5245_", "u_control._5246_", "u_control._5247_", "u_control._5248_",
    "u_control._5250_", "u_control._5251_", "u_control._5252_", "u_control._5253_",
    "u_control._5254_", "u_control._5255_", "u_control._5256_", "u_control._5257_",
    "u_control._5259_", "u_control._5260_", "u_control._5261_", "u_control._5262_",
    "u_control._5263_", "u_control._5264_", "u_control._5588_", "u_control._5589_",
    "u_control._5595_", "u_control._5599_", "u_control._5600_", "u_control._5601_",
    "u_control._5602_", "u_control._5603_", "u_control._5604_", "u_control._5605_",
    "u_control._5615_", "u_control._5616_", "u_control._5624_", "u_control._5625_",
    "u_control._5626_", "u_control._5631_", "u_control._5632_", "u_control._5633_",
    "u_control._5634_", "u_control._5635_", "u_control._5636_", "u_control._5643_",
    "u_control._5644_", "u_control._5651_", "u_control._5652_", "u_control._5658_",
    "u_control._5663_", "u_control._5664_", "u_control._5666_", "u_control._5668_",
    "u_control._5677_", "u_control._5680_", "u_control._5684_", "u_control._5685_",
    "u_control._5686_", "u_control._5687_", "u_control._5688_", "u_control._5689_",
    "u_control._5690_", "u_control._5691_", "u_control._5692_", "u_control._5693_",
    "u_control._5694_", "u_control._5696_", "u_control._5697_", "u_control._5700_",
    "u_control._5706_", "u_control._5707_", "u_control._5708_", "u_control._5709_",
    "u_control._5713_", "u_control._5714_", "u_control._5715_", "u_control._5716_",
    "u_control._5717_", "u_control._5718_", "u_control._5720_", "u_control._5750_",
    "u_control._5751_", "u_control._5752_", "u_control._5753_", "u_control._5754_",
    "u_control._5755_", "u_control._5756_", "u_control._5757_", "u_control._5758_",
    "u_control._5759_", "u_control._5760_", "u_control._5761_", "u_control._5762_",
    "u_control._5763_", "u_control._5764_", "u_control._5765_", "u_control._5768_",
    "u_control._5769_", "u_control._5770_", "u_control._5802_", "u_control._5803_",
    "u_control._5806_", "u_control._5807_", "u_control._5809_", "u_control._5810_",
    "u_control._5814_", "u_control._5817_", "u_control._5819_", "u_control._5820_",
    "u_control._5822_", "u_control._5823_", "u_control._5824_", "u_control._5826_",
    "u_control._5829_", "u_control._5830_", "u_control._5837_", "u_control._5842_",
    "u_control._5843_",
    # gates of those cones that the 1.0 timing repair rebuilt
    "remap25108", "remap25229", "remap25230", "remap25266",
    "remap25301", "remap25302", "remap25329", "remap25330",
    "remap25342", "remap25343", "remap25344", "remap25345",
    "remap25363", "remap25364", "remap25389", "remap25390",
    "remap25402", "remap25403", "remap25404", "remap25405",
    "remap25406", "remap25407", "remap30684", "remap30685",
    "remap30686", "remap30687", "remap30688", "remap30689",
    "remap30694", "remap30755", "remap30756", "remap30769",
    "remap30770",
    # buffers and inverters that the 1.0 repairs put into those cones
    "fanout31730", "fanout33095", "fanout33096", "rebuffer11548",
    "rebuffer15026", "rebuffer19064", "rebuffer19781", "rebuffer20192",
    "rebuffer20193", "rebuffer20194", "rebuffer24493", "rebuffer24495",
    "rebuffer25519", "rebuffer29130", "rebuffer29140", "rebuffer30870",
    "rebuffer30879", "rebuffer30991",
    # the new registers of SAT_COUNT, added to the clock tree
    "u_egress.sat_running*", "u_egress.clipped_pair*", "u_control.last_sat_count*",
    "u_control.report_sat_count*", "u_control.fabric_sat_count*",
    # the leaf buffer of the hclk registers, where every hclk leaf near the
    # control unit had 8 sinks
    "eco_clkbuf_*",
    # spare flops, each on a clock leaf that had fewer than 8 sinks
    "spare_*_flop*",
]

# ==========================================================================
# ECO goals
# ==========================================================================

# No cell of 1.0 moves or changes size. The patch adds 1,131 cells (1,068
# gates and buffers, 50 flops, 12 ties and one clock leaf buffer) and
# removes 276, and the spare stage adds 657 cells, 1% of the logic. The
# route touches about 2,850 nets, new ones included.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1800

[[goal]]
figure = "cells_removed"
max = 276

[[goal]]
figure = "nets_rerouted"
max = 2900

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

# Written by make views from the final layout and copied into views/1.1/ by
# make views-commit. The check compares the two copies and builds nothing,
# so make views runs before sign-off.
[[rebuilt]]
committed = "views/1.1/fkf.lef"
built     = "build/eco/views/fkf.lef"

[[rebuilt]]
committed = "views/1.1/fkf_slow.lib"
built     = "build/eco/views/fkf_slow.lib"

[[rebuilt]]
committed = "views/1.1/fkf_fast.lib"
built     = "build/eco/views/fkf_fast.lib"

[[rebuilt]]
committed = "views/1.1/fkf_func.sdc"
built     = "build/eco/views/fkf_func.sdc"

[[rebuilt]]
committed = "views/1.1/fkf_shift.sdc"
built     = "build/eco/views/fkf_shift.sdc"
