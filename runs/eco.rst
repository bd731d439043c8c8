.. ==========================================================================
.. eco.rst: release 1.1 by functional ECO on the routed 1.0 layout
.. ==========================================================================

###############
Release 1.1 ECO
###############

Release 1.1 adds the read-only register SAT_COUNT, a count of the saturated
output samples of each block. The change is made as a scripted ECO on the
routed database of ``route-9`` (release 1.0), so the ports, pins, outline
and every 1.0 cell keep their places. The synthesized 1.1 netlist gives the
logic of the changed and new registers, and a chain of layout stages copies
it into the 1.0 database, stitches the new flops into the scan chains,
places and routes them and repairs what the change touched. ``make eco``
runs the chain to ``6_final.gds`` in ``build/eco/flow``, and each stage has
a target of its own. Sections 1 to 10 give the figures of the layout
``eco-3``, the last one without spare cells, unless a section names another
run. Section 11 gives the runs that brought in the spare cells and led to
the released layout, ``eco-7``.

1 Stages
========

Each stage is a session on the database that the stage before saved, so
make starts again from the stage whose input changed. The stages are listed
below.

=====  ===========  =========================  ===================  ===============================
Stage  Target       Script                     Database             Work
=====  ===========  =========================  ===================  ===============================
1      eco-start    (copy)                     ``eco_1_start``      1.0 ``6_final.odb`` and SDC
2      eco-patch    ``flow/eco_patch.tcl``     ``eco_2_patch``      cones, sweep, clock and reset
3      eco-scan     ``flow/eco_scan.tcl``      ``eco_3_scan``       new flops into the chains
4      eco-place    ``flow/eco_place.tcl``     ``eco_4_place``      new cells into the gaps
5      eco-spares   ``flow/eco_spares.tcl``    ``eco_5_spares``     spare cells (section 11)
6      eco-route    ``flow/eco_route.tcl``     ``eco_6_route``      incremental route
7      eco-repair   ``flow/eco_repair.tcl``    ``6_1_fill``         repair, antennas, fill
8      eco          stock final steps          ``6_final``          final report, GDS merge
=====  ===========  =========================  ===================  ===============================

The patch list of stage 2 is written by ``scripts/eco_patch.py`` from the
synthesized 1.1 netlist and the final 1.0 netlist. For each changed or new
register it follows the next-state cone of the 1.1 netlist back to its
boundary: the output of a register (the register's net in the database, or
the new flop), a port (the net behind its input buffer) or a constant (a new
tie cell for each pin). The new cells take names that start with ``eco_``.

2 Patch
=======

2.1 Changed registers
---------------------

``make eco-changed`` compares the 1.0 netlist with the synthesized 1.1
netlist register by register. Seven registers differ in their next state,
and the run notes 12 points that read the new registers.

.. code-block:: text

   differs: u_control.data_index[0]$_DFFE_PN0P_ data
   ...
   differs: u_control.data_index[4]$_DFFE_PN0P_ data
   differs: u_control.hreadyout$_DFFE_PN1P_ data
   differs: u_control.hresp$_DFFE_PN0P_ data
   unpaired: 50 registers of the golden

The 12 points that could not be paired are ``hrdata[0]`` to ``[11]``,
whose read multiplexer now selects SAT_COUNT. ``data_write`` does not
differ, because a write to the new offset is an error in both releases (the
offset is read-only in 1.1 and unmapped in 1.0), so its 1.0 cone stays. The ECO patches the 19 registers
above and adds the 50 new flops. The check failed as it should with
``hresp`` left out of the list.

2.2 Cells
---------

The ECO adds 1,132 cells and removes 276. The added cells are listed below
by kind.

==============================  =====  ============================================
Kind                            Cells  Origin
==============================  =====  ============================================
Scan flops (sdfrbpq_1)          50     the new registers of SAT_COUNT
Tie cells (tiehi)               12     reset pins of ``report_sat_count``
Gates and inverters             922    copied cones, 239 of them a22oi_1
Buffers of the copied cones     134    synthesis buffers inside the cones
Fanout buffers                  11     where every copy of a 1.0 net had 8 loads
Clock leaf buffers (buf_4)      2      where every leaf of a branch had 8 sinks
Repair buffer (buf_2)           1      setup repair of a new net
==============================  =====  ============================================

The sweep takes out each cell whose outputs drive nothing, starting at the
old next-state nets of the changed registers, and repeats. It removed 276
cells: 225 synthesized gates of the old address decode and read multiplexer,
33 gates that the 1.0 timing repair had rebuilt in those cones, and 18
buffers and inverters of the 1.0 repairs. No register, clock gate or antenna
diode was removed. The copied cones are larger than what they replace
because the 1.1 read multiplexer is copied whole, while the 1.0 gates that
it shares with ``hrdata[12]`` to ``[31]`` stay in place.

The 544 boundary pins go on the nearest buffered copy of their net that
has room under the fanout limit of 8, seven of them on a copy other than
the net itself. Where every copy was full, the pins share a new buffer that
takes one load on the nearest copy, in place of a pin of the patch. No 1.0
sink was moved behind such a buffer.

2.3 Clock, reset and scan enable
--------------------------------

Each new flop takes a leaf of its own clock branch, the branch that most
registers of its unit use: ``clk_egress`` for ``u_egress``, ``clk_control``
for ``last_sat_count``, the copies of ``u_control.u_report_gate.u_cell`` for
``report_sat_count`` and ``hclk`` for ``fabric_sat_count``. Only four
``hclk`` leaves had room under 8 sinks, and seven flops filled the
``clk_control`` leaves that had room, so two leaf buffers were added, each
of the type of the nearest full leaf's buffer and on that leaf's parent net.
These are the only clock buffers that the ECO adds. They are listed below.

==================  ==================  =====  ===============================
Buffer              Parent net          Flops  Beside the full leaf
==================  ==================  =====  ===============================
``eco_clkbuf_1``    clknet_4_6__f_hclk  8      clknet_leaf_60_hclk
``eco_clkbuf_2``    clknet_4_1__f_clk_  5      clknet_leaf_75_clk_control
                    control
==================  ==================  =====  ===============================

Each ``report_sat_count`` flop has a gate copy of its own, one that had at
most 2 sinks (the most of any copy was 4), and is planned right at the copy.
Resets are taken from the buffer tree of the same reset as a 1.0 register of
the 1.1 netlist, on the nearest net with room, and ``scan_en`` from the
nearest leaf of its tree with room.

2.4 Proof
---------

The planned proof, ``make equivalence-netlist`` of the patched netlist
against the 1.1 RTL, was not decided. Like the same job on the final 1.0
netlist (Closure on the Cleared Layout, section 5), it left 2,327
registers of the layout without a partner, because the tree's copies of the
clock gates have none in the RTL, and it compared no point.

.. code-block:: text

   equivalence FAIL: 0 of 0 compare points, 141.3 s on 8 threads

The patch stage therefore proves the patched netlist against the
synthesized 1.1 netlist, register by register with the copies allowed, and
``make eco-equivalence-synth`` proves that netlist against the 1.1 RTL. The
scan stage waits for both.

.. code-block:: text

   equivalence PASS: 2655 of 2655 compare points, 9.1 s on 8 threads, every one proven and the certificate checked
   equivalence PASS: 28512 of 28512 compare points, 2.8 s on 8 threads, every one proven and the certificate checked

The same netlist job on the unpatched 1.0 netlist failed, as the report
check requires (7 points differ, 12 not compared).

3 Scan
======

Each new flop is spliced into a chain of its own domain right behind the
nearest chain flop that is not a synchronizer's first stage, and takes over
that flop's link to its successor. The 50 splices made the chain links
498 um longer in all. The chains were walked again from the ports: every
flop of the block is in exactly one chain, no chain holds a flop of the
other domain and none ends on a first synchronizer stage. Some 1.0 links
run through a pair of the design's own inverters, and the walk follows
them. The chain lengths are listed
below.

=====  ======  =====  =====
Chain  Domain  1.0    1.1
=====  ======  =====  =====
0      clk     1,129  1,147
1      clk     1,129  1,129
2      clk     1,129  1,138
3      clk     1,130  1,140
4      clk     1,129  1,129
5      clk     1,129  1,129
6      clk     1,130  1,131
7      hclk    664    676
=====  ======  =====  =====

``make eco-scan-shift`` runs the scan shift simulation on the final ECO
netlist with these lengths. Every chain shifts at its recorded length.

.. code-block:: text

   chain 0: recorded length 1147, measured delay 1147
   chain 7: recorded length 676, measured delay 676
   SCAN SHIFT PASS

4 Placement
===========

Every 1.0 cell is locked, and the new cells start at their planned places,
the mean of the cells that they connect to. All 310,419 fillers are taken
out so that the placer sees the gaps, and each one comes back under its own
name and place unless a new cell covers part of it. The detailed placer
moved only new cells, 13.0 um on average and 143.2 um at most
(``last_sat_count[7]``), and no 1.0 cell
moved. 3,650 fillers were removed under new cells, and the repair stage
filled the gaps beside the new cells with 826 new fillers named
``eco_fill_*``. ``check_placement`` was clean before and after the fillers
came back.

5 Spares
========

In ``eco-3`` the spare stage was not yet written, so stage 5 copied its
input to its output. Section 11 gives the runs with the spare cells.

6 Route
=======

The route stage takes each net that an earlier stage marked as changed, and
any net with two or more pins and no wire. In one incremental route
session it removes their wires and then routes in detail.

=================================  =======
Figure                             eco-3
=================================  =======
Nets routed by the stage           1,860
New nets                           1,131
1.0 nets whose wire changed        989
Router violations                  0
Nets with no access, routed again  0
=================================  =======

The stage counts a 1.0 net as rerouted when the length or extent of its
wire changed. Sign-off's frozen check counts 2,467 rerouted nets, new nets
included, and also counts nets whose wires only moved at a via.

7 Repair
========

Every 1.0 cell and signal net is held for the repair, so that it can only
size new cells and buffer new nets. The functional round found two new
ends short of setup, resized five new cells and put one buffer on a new
net. Hold repair found no end under its margin, and the shift round added
nothing. The antenna check found no net over the rules, so no antenna
round ran.

8 Timing at each stage
======================

``make eco-timing`` times each stage in both modes, with both corners in
one session a mode, at 1.12 (slow) and 0.88 (fast) times the extracted
capacitance and with the SDC's 5% derates. Stages 1, 6 and 7 are timed on
extracted wires. Stages 2 to 4 are timed on wires estimated from placement,
because the changed nets still carry their cut or shorted 1.0 wires there
and the extractor keeps no parasitics for such a layout (4,118 faults after
the patch). Their figures are not comparable with the extracted ones: the
estimate reads the hold of the SRAM pin ``u_wm0.u_macro/A_BM[1]`` at
+0.050 ns, and the extraction of stage 1 puts every 1.0 hold end at
+0.114 ns or more. The table gives the worst slack in ns of the 1.0 ends
and of the new ends (on a new cell, or on a new net such as the next state
of a changed register).

===========  ==========  ================  ================  ================
Stage        Wires       func setup slow   func hold fast    shift hold fast
                         1.0 / new         1.0 / new         1.0 / new
===========  ==========  ================  ================  ================
eco_1_start  extracted   +0.167 / --       +0.114 / --       +0.114 / --
eco_2_patch  estimated   +0.350 / +0.611   +0.050 / +0.566   +0.105 / +0.566
eco_3_scan   estimated   +0.350 / +0.611   +0.050 / +0.181   +0.105 / +0.181
eco_4_place  estimated   +0.344 / +0.130   +0.050 / +0.180   +0.105 / +0.180
eco_6_route  extracted   +0.159 / -0.058   +0.114 / +0.180   +0.114 / +0.180
6_1_fill     extracted   +0.159 / +0.093   +0.114 / +0.180   +0.114 / +0.180
===========  ==========  ================  ================  ================

The new scan links pull the new ends' hold down at stage 3, and placement
stretches the new setup paths at stage 4. After the route two new paths
missed setup, the worst by 0.058 ns, from ``haddr[4]`` through the copied
decode to ``hreadyout``, and the repair mended both. Every mode and corner
met shift setup by more than 23 ns at every stage.

The worst 1.0 setup end, ``u_lane.operand_bottom[7]``, read 0.008 ns less
after the route than at the start. Its launch and capture clocks share
``clk_core_logic_buffer``, whose net carries 5 fF more after the route, and
the launch branch (``clk_sequencer``) arrives 0.006 ns later while the
capture branch arrives 0.003 ns later. No cell or wire of its data path was
changed by the ECO. Sign-off reads the worst setup of the final layout at
the same end as 1.0, and its figure is in section 9. The ECO's own
extraction reads 1.0 setup 0.09 ns higher than sign-off does, so its
figures are for comparing stages, and sign-off's are the result.

9 Sign-off
==========

Both runs were made on ``eco-3`` with ``make eco-signoff``. The bench checks
wait for a testbench patch and were left out with ``--only``.

The checks of each run and their results are listed below.

=============  ===========  ======  =================================================
Run            Check        Result  Note
=============  ===========  ======  =================================================
eco-layout     frozen       PASS    7 of 7 items; the exceptions allow the 276
                                    removed cells and the 52 clock tree changes
eco-layout     equiv        PASS    6 of 6 items, against the 1.1 netlist, with
                                    ``scan_en`` at 0 and the scan outputs left out
eco-layout     structure    PASS    7 of 7 items
eco-layout     placement    PASS    3 of 3 items
eco-layout     routing      PASS    6 of 6 items, no router violation
eco-layout     antenna      PASS    1 of 1 item
eco-timing     slack        PASS    42 of 42 items, both modes, three corners
eco-timing     electrical   PASS    19 of 19 items
eco-timing     clocks       PASS    16 of 16 items, clock slew 106 ps at most
eco-timing     crossings    PASS    6 of 6 items; the new crossing from
                                    ``report_sat_count`` falls under the
                                    qualified entry of ``u_control.report_*``
=============  ===========  ======  =================================================

The frozen check's figures are the ECO's own goals in
``signoff/fkf_eco.toml``. The goals check was run once on ``eco-3`` with
``--only frozen,goals`` in the run ``eco-goals``. The five ECO goals
passed, and the goals of the limits file on ``die_area_um2`` and
``bench_cycles_per_block`` ended in an error, since that run measures
neither figure. The die area goal passed in the layout run of ``eco-2``
with the same outline.

=================  =======  =====
Figure             eco-3    Goal
=================  =======  =====
cells_added        1,132    1,150
cells_removed      276      276
cells_resized      0        0
cells_moved        0        0
nets_rerouted      2,456    2,500
=================  =======  =====

The final slack of each mode and corner is given below, in ns, with the
figures of 1.0 (``signoff-7``) where sign-off recorded them.

=====  ================  =======  =======  ==============
Mode   Corner            Setup    Hold     1.0
=====  ================  =======  =======  ==============
func   slow_1p08V_125C   +0.078   +0.340   setup +0.077
func   typ_1p20V_25C     +1.788   +0.214
func   fast_1p32V_m40C   +2.407   +0.115   hold +0.115
shift  slow_1p08V_125C   +23.208  +0.340
shift  typ_1p20V_25C     +25.773  +0.214
shift  fast_1p32V_m40C   +27.227  +0.115
=====  ================  =======  =======  ==============

The worst setup end is ``u_sequencer.u_store_path.stored_word[37]``, a 1.0
path, at +0.078 ns. The worst hold, +0.115 ns at the fast corner in both
modes, is the 1.0 path into ``u_lane.partial_high[1][19]``, as in 1.0. The
nearest new end is the new scan link from ``u_control.report_sat_count[2]``
into ``u_control.report_notch_power[17]`` at +0.122 ns.

``make eco-reports`` runs the clock insertion and stream port reports on
the extraction of ``eco-timing``. The arrivals at the slow corner are
compared below with those of 1.0 on ``signoff-7``.

===========================  =================  =================
Group, slow corner           1.0                eco-3
===========================  =================  =================
Stream port registers        2.602 to 2.629 ns  2.604 to 2.633 ns
Core registers of 1.0        2.265 to 2.460 ns  2.268 to 2.482 ns
New core registers           --                 up to 2.541 ns
Latest ``clk`` sink          2.629 ns           2.633 ns
===========================  =================  =================

The latest ``clk`` sink stays under the 2.7 ns limit and the stream port
registers inside their window of 2.55 to 2.70 ns. Both report PASS, and the
stream ports meet timing against the DMA neighbor at both corners (the
tightest is the hold of ``res_data[6]`` at the fast corner, +0.068 ns, against
+0.067 ns on 1.0). The 1.0 core registers arrive up to 0.022 ns later, at
``u_control.last_notch_power[40]``, and the port registers 0.004 ns later,
because the new flops and ``eco_clkbuf_2`` load the ``clk_control``
branch and the rerouted nets add coupling to the trunk. The five
``last_sat_count`` flops behind ``eco_clkbuf_2`` arrive at 2.535 to
2.541 ns, past the plan's core window of 2.20 to 2.50 ns, and the report
marks the core group outside its plan for them. The new leaf buffer was not
balanced against the other leaves of the branch.

10 Failed rounds
================

Each round below failed, and the next one carries its fix. The layout
``eco-1`` is the first chain that reached the GDS, and ``eco-3`` is the
result.

1. The patch stage found no leaf of ``hclk``:
   ``no leaf net of the clock port hclk for u_control.fabric_sat_count[0]``.
   The 1.0 tree runs through delay cells and pairs of inverters, which the
   root trace did not pass. It now passes both and drops a leaf behind an
   odd number of inverters.
2. 47 boundary pins found every buffered copy of their net at 8 loads, such
   as ``eco_control_246/C``. Such pins now share a new fanout buffer (11 in
   ``eco-3``).
3. ``every leaf net of the clock port hclk has 8 sinks, so
   u_control.fabric_sat_count[2] needs a clock buffer``. The stage now adds
   a leaf buffer for each group of at most 8 flops left over, on the parent
   net of the nearest full leaf, and the first leaves chosen were those of
   the unit's own branch (``clk_control``, ``clk_egress``), not the nearest
   leaves of other branches (``clk_sequencer``, ``clk_regfile_lane``).
4. The proof against the 1.1 RTL was not decided (section 2.4), and the
   proof against the 1.1 netlist took its place.
5. The scan stage stopped at ``chain 0 reaches 0 scan pins from
   u_ingress.operand_sample[1]``: that link runs through two of the
   design's inverters (``u_ingress._1792_``, ``u_ingress._1858_``). The walk
   now follows inverters and fails on an odd count.
6. With up to 7 sinks on a report gate copy, the repair stage read
   -0.130 ns of hold at the slow corner on
   ``u_control.report_notch_power[70]``, a 1.0 register whose copy
   (``u_cell_copy52``) now drove 0.119 pF at 0.752 ns of slew. The copies'
   limit became the most sinks that any copy had in 1.0 (4).
7. The repair stage stopped twice because it held the fillers and the
   supply nets, which its own filler handling takes out and puts back. It
   now holds the 1.0 logic cells and signal nets only.
8. On ``eco-1`` the timing sign-off failed ``clocks``:
   ``slew/func/typ_1p20V_25C: 218.81 ps (at most 150),
   u_control.report_notch_power[169]$_DFF_P_/CLK; 20 of 8619 pins over``.
   The worst pin hangs on a report gate copy, 1.0 passed the same check,
   and the copies that had taken new flops were at four sinks. The worst
   hold was +0.057 ns. In ``eco-2`` each copy takes at most one new flop,
   only if it had 2 sinks or fewer, and the flop is planned at the copy.
   The clock slew fell to 128 ps and the hold rose to +0.104 ns.
9. The layout sign-off of ``eco-1`` failed ``frozen`` before the exceptions
   were filled in: 276 placement changes (the removed cells) and 52 clock
   tree changes (50 flops, 2 leaf buffers). The exceptions in
   ``signoff/fkf_eco.toml`` list exactly these.
10. ``eco-2`` passed every check of both sign-off runs, but its clock
    insertion report put 70 1.0 registers of ``clk_control`` up to
    0.077 ns later, the latest at 2.537 ns, past the plan's 2.50 ns. The new
    flops had been planned halfway between their logic and the leaf driver
    and lengthened those leaves. In ``eco-3`` each new flop is planned at
    the middle of its leaf's sinks, and the latest 1.0 core register is at
    2.482 ns.

11 Spare cells and the released layout
======================================

The spare stage (``flow/eco_spares.tcl``, Mahimahi-FKF Specification,
section 8.7) joined the chain after the layout ``eco-3``, and so did a
change to the patch stage: a new flop whose own clock branch is full now
takes the nearest leaf with room on another core branch of its clock
before a leaf buffer is added. Each run below was made with ``make eco`` in
one build folder, at six or eight threads, and timed by sign-off.

=======  ===============================  =========================================================
Run      Change                           Result
=======  ===============================  =========================================================
eco-4    Spares in the chain, the five    ``make eco-signoff``: frozen, equiv, structure, placement,
         ``last_sat_count`` flops of the  routing, antenna, slack, electrical, clocks and crossings
         full ``clk_control`` branch on   pass. Setup +0.078 ns, hold +0.115 ns. One leaf buffer
         leaves of other core branches    (``eco_clkbuf_1``, ``hclk``). The clock report put the
                                          spare flops in the core group, at 2.121 to 2.637 ns
eco-5    Spare flops only on leaves       The register file's spare flops found no leaf of their
         that feed no clock gate          unit (every entry is behind its own gate) and took leaves
                                          200 to 560 um away. The repair stage read the 1.0 setup at
                                          -0.273 ns and hold at -0.003 ns. Withdrawn
eco-6    Spare rule of eco-4, the clock   Layout equal to eco-4 (same SPEF sums). The full sign-off
         report with a group of its own   failed ``parasitics`` (206 nets without parasitics), and
         for spare flops                  ``power`` and ``ir`` stopped on a net that they could
                                          not find
eco-7    New registers named with         ``parasitics``, ``power`` (64.08 mW) and ``ir`` (0.17%)
         escaped brackets                 pass. The views are equal to eco-4's. Released layout
=======  ===============================  =========================================================

The spare flops of eco-4 and eco-7 stand on the leaf nearest their cluster
that has fewer than 8 sinks, first among their own unit's leaves. Many of
those leaves also feed clock gates, so the spare flops arrive at 2.12 to
2.24 ns, a gate's delay ahead of the core registers. The clock report now
lists them as a group of their own, and the core group holds the
functional registers alone (2.268 to 2.468 ns on eco-7). The two ``hclk``
spare flops of the control cluster hang on ``clknet_leaf_5_hclk``, 106 and
144 um from its driver, the nearest ``hclk`` leaf with room.

The failure of eco-6 came from names. The 1.0 database holds the
synthesized register names with their brackets escaped
(``u_control.hrdata\[0\]$_DFFE_PN0P_``), as the flow's netlist reader
wrote them, and the patch had created the new registers with bare brackets
(``u_control.fabric_sat_count[5]$_DFFE_PN0P_``). The extraction then wrote
the pins of the new registers under names that the netlist did not hold.
The routing and equivalence checks had passed on the same layout, because
they read the database and the netlist alone. The patch stage now escapes
the brackets of every new name.

The figures of eco-7 are given below, from sign-off's frozen check and the
stage reports.

==================================  ==========================================
Figure                              eco-7
==================================  ==========================================
Cells added                         1,788: 1,131 of the patch and 657 spares
Cells removed                       276
Cells resized, cells moved          0 and 0
Nets rerouted (frozen check)        2,849
1.0 nets rerouted (route stage)     1,330, with 1,130 new nets
Fillers removed under new cells     3,646 by the placement, and those under
                                    the spares
Router violations                   0
Clock leaf buffers added            1 (``eco_clkbuf_1``, 8 ``hclk`` flops)
New flops on another core branch    5 (``last_sat_count``)
Chain lengths                       1,147, 1,134, 1,133, 1,140, 1,129, 1,129,
                                    1,131 and 676
==================================  ==========================================

12 Open items
=============

The following were not run or are not met, each with its reason.

- The proof of the patched netlist against the 1.1 RTL is not decided
  (section 2.4). The chain of the two proofs that passed stands in for it.
- The route stage's second pass for nets without pin access has not run,
  since no such net came up.
- The eight ``hclk`` flops on ``eco_clkbuf_1`` are a clock tree addition
  that the frozen check allows by name. No other clock buffer was added.
- The stage timings of stages 2 to 4 rest on placement estimates, not on
  extraction (section 8).
- The spare flops arrive 0.03 to 0.15 ns ahead of the core registers, and a
  fix that uses one must time it with that arrival.
