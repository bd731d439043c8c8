.. ==========================================================================
.. power.rst: power recovery of release 2.0
.. ==========================================================================

###########################
Release 2.0 Power Recovery
###########################

Release 2.0 keeps the function of release 1.2 and is laid out again on the
same floorplan, outline and pins, to take at least 15% off the 64.08 mW of
1.2 (at most 54.4 mW). Every figure below is sign-off's power check
(``power_mw``), the sustained workload on the final netlist at the typical
corner, unless the text says otherwise.

1 Measure first
===============

``make power-run power-table`` on the 1.2 layout (run power-1, 64.08 mW, the
figure of signoff-13) gave the table of ``runs/reports/power_table_power-1.txt``
and of section 11.1 of the specification. The clock network and the
registers' clock pins take two thirds of the power. 2,869 flops were clocked
in every cycle while they held (14.8 mW); the register file's entries, on
gated clocks, took 4.6 mW of data power because their data pins followed
port 0's write data.

2 Runs
======

The table gives each layout run of this work. v2-1 is the 1.2 RTL through
the 2.0 flow, which shows what the new layout and its spare cells cost
before any RTL change.

=====  ===================================  ========  ========  =======  =======  =============================
Run    RTL and flow                         Power mW  Setup ns  Hold ns  Slew ps  Note
=====  ===================================  ========  ========  =======  =======  =============================
1.2    release 1.2 (metal-2)                64.08     +0.077    +0.115   148.27   signoff-13
v2-1   1.2 RTL, 2.0 flow                    66.19     +0.163    +0.110   102.7    702 spares, quick run
v2-2   2.0, first cut                       --        --        --       --       placed at -2.19 ns
v2-3   2.0, SRAM output registers free      50.32     --        --       --       outline grew, fanout 37
v2-4   outline and pins of 1.2, split nets  51.32     -0.050    +0.067   111.84   30 of 32 checks pass
v2-5   ECO setup margin 0.25 ns             51.32     +0.134    +0.067   --       quick run
v2-6   port target, ties per kit, hold      51.08     +0.204    +0.150   --       SIGNOFF PASS (signoff-15)
v2-7   register file region at 0.50         --        --        --       --       trial, no region overflow
v2-8   tree on each branch's step, leaves   51.95     +0.168    +0.152   108.8    parasitics fails (signoff-16)
v2-9   v2-8 with the last repair            51.95     +0.137    +0.152   108.8    SIGNOFF PASS (signoff-17)
v2-10  v2-9, res_ready's tree at x4         51.95     +0.237    +0.152   108.8    SIGNOFF PASS (signoff-18)
=====  ===================================  ========  ========  =======  =======  =============================

v2-1 to v2-10 are sign-off runs (``signoff run``) of the layout named; v2-1
and v2-5 ran only the power, timing, clock and electrical checks (and
frozen for v2-5), v2-4, v2-6 and v2-8 to v2-10 every check; v2-7 was judged on
the flow's own global routing only. Hold in the table is the worst of both
modes; on v2-4 the functional mode held +0.133 ns and shift mode +0.067 ns
at the fast corner.

3 Causes and fixes
==================

v2-2 failed at placement by 2.19 ns, on paths from the SRAMs' read data
through the nibble compares into the output registers' clock gates: the
read data arrives about 5.4 ns into the 7.52 ns cycle at the slow corner,
and the gate's early clock takes its setup earlier still. The output
registers went back to the free-running clock (about 2.3 mW of the
estimate given up), and the placement of the next run met timing with
+0.83 ns before the clock tree.

The first full run of that RTL (v2-3) measured 50.32 mW, but the outline
script sized the die from the larger cell area (2,334.72 by 1,459.08 um) and
the frozen check failed on the outline and every pin, and two clock nets
(the tail port branch with 37 loads, 34 of them clock gate copies, and the
ingress branch with 9) were left without a tree by the tree builder, which
the fanout check failed. The outline is now fixed to 1.2's for 2.0
(``FIXED_DIE_AREA``, ``FIXED_CORE_AREA`` in ``flow/config_2.mk``), and a
clock net that the tree builder leaves over the fanout limit gets a buffer
for every cluster of at most eight loads.

v2-4 passed 30 of sign-off's 32 checks, the frozen check with them: the
outline, every pin and the pin order equal 1.2's. It took 51.32 mW, 20%
below 1.2 and 3.1 mW under the goal. Two checks failed. Setup missed by
0.050 ns on two register file read paths (``issue_bottom[5]`` to
``operand_bottom[10]`` and ``read_addr[0]`` to ``u_mask.multiplier[9]``),
whose selects ended in x1 inverters and ``nand4_1`` and ``nor4_1`` cells
driving 60 to 140 fF, where the ECO had read +0.06 ns on its own
extraction; ``record`` had no row yet. Shift-mode hold came out at +0.067
ns on scan links, below 1.2's +0.115 ns. The next layouts repair setup to
0.25 ns and the chains' hold to 0.13 ns, aim the stream port registers'
mean lower (they spread from 2.575 to 2.706 ns behind their gate copies,
over the 2.7 ns cap), give each spare kit ties of its own and put the port
clusters' spare flops on the port branches (Mahimahi-FKF Design Review,
section 5).

v2-6 (DEF b1dee59ef1) was the first layout to pass. Its sign-off run with
``--record`` (signoff-15) gave SIGNOFF PASS in both modes at every corner,
31 checks, with the frozen check holding ports, pins, pin order and outline
to the 1.2 DEF and the power goal met:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        3 of 3 items passed
   figures: power_mw=51.077 period_ns=7.52 setup_slack_ns=0.20371 hold_slack_ns=0.15027
   SIGNOFF PASS fkf-2: 31 passed; not applicable: levels, faults, record

51.08 mW is 20.3% below 1.2's 64.08 mW on the same workload. The AHB-Lite
inputs now need at most 2.668 ns of setup at the slow corner (``haddr``;
4.735 ns in 1.2), because the control unit and its read multiplexer are
placed again beside the AHB-Lite pins on the south edge.

The project's own steps of ``make signoff`` then ran on v2-6 (run
signoff-15-steps, summary in ``build/signoff/v2-steps``): 1.0, 1.1 and 1.2
rebuilt to their DEFs, the proofs, scan shift, four-state check, unit
benches, power table, clock, stream port and setup reports, abstract
access and every bad input passed. Two steps failed:

- report-regfile: ``Global routing overflow: 11 in the design, 1 in the
  region (1 of 11 markers)``, ``REGFILE FAIL: overflow of 1 inside region
  regfile_lane``. Open.
- test-own-checks: ``missing build/flow/placed.v``, the 1.0 placement that
  its bad inputs start from, which ``make signoff`` did not build for 2.0.
  It is now a prerequisite, and the step passed when run again.

The clock report reads the stream port registers at 2.497 to 2.661 ns
(mean 2.584) on the sign-off extraction, under the plan's 2.55 ns at the
lower end, though the tree stage estimated 2.537 to 2.672 ns; the core
registers read 2.221 to 2.506 ns. The stream port report passes against
the DMA neighbor at both corners. Both windows stay open.

4 Clock windows and register file region
========================================

The two open steps of v2-6 were worked by their causes (Mahimahi-FKF
Design Review, section 5, P2-9 to P2-13).

- The register file overflow sat on one gcell of read select cells under
  a TopMetal1 VSS strap, whose via stack down to Metal1 takes a third of
  the gcell's tracks (capacity 17 where its neighbors have 26). With the
  region filled to 0.50 in place of 0.52 the trial v2-7 left no marker in
  the region, and so did v2-9 (``make report-regfile``: 8 markers in the
  design, 0 in the region).
- The stream port registers: by register and by branch (``make
  report-clock``'s sinks against the tree stage of v2-6), the three port
  branches stood a delay cell apart, each port spread over 0.06 to 0.09 ns
  behind its gate copies, and the step from the tree stage's estimate to
  sign-off's extraction ran from -0.04 ns (win port) to +0.15 ns (register
  file region). The tree of v2-8 balances the branches on the estimate plus
  those steps, trims buffers by strength, gives the port gate copies and
  ungated port registers leaf delay cells and aims the middle of the ports'
  range at 2.625 ns (specification, section 11.4). Its tree stage put the
  ports, with the steps, at 2.571 to 2.683 ns.
- Sign-off of v2-8 (signoff-16) failed one check, ``parasitics``: its
  extraction read the tie net ``spare_input_buffer_zero_2_net`` with one
  input on a piece of its own, while LVS passed and the flow's extraction
  had the net whole. Reading the DEF and extracting with the program that
  sign-off runs showed the same break; with the net's paths written in
  another order the break moved to another input at the same via, so the
  order was not its cause. The ECO on the routed database moves
  ``spare_input_buffer_nor2_0`` one site east and routes its nets again, and
  the same program then reads the net whole.
- On signoff-16's extraction the ports read 2.586 to 2.725 ns, 16 sinks
  over the 2.7 ns cap: the ports' step came out 0.03 ns later than on v2-6.
  The same ECO resizes two delay cells of the port group (0.036 ns earlier
  on the ECO's extraction) and puts a delay cell ahead of the lowest leaf.

v2-9 (DEF 78297bedbe), rebuilt from synthesis with the committed
settings, passed sign-off with ``--record`` (signoff-17, SIGNOFF PASS, 31
checks, 51.95 mW), and on its extraction the clock report read the stream
port registers at 2.563 to 2.685 ns and the core registers at 2.225 to
2.433 ns, inside both windows. Its stream port report failed: ``res_ready``
missed setup against the DMA neighbor's 2.70 ns by 0.209 ns. The flow's
constraints count the stream ports from a core register near 2.35 ns, so
the flow read the path as met (+0.18 ns) and padded its start with hold
cells, and its fanout tree to the 66 result registers' enables ran through
x1 buffers at fanout 8, 0.33 ns a stage. The last repair gives that tree's
24 buffers and inverters the x4 strength.

v2-10 (DEF de25fb6b9c) is the layout of release 2.0, rebuilt from
synthesis with the committed settings. Its sign-off run with ``--record``
(signoff-18) gave SIGNOFF PASS in both modes at every corner, 31 checks
(excerpt in ``runs/reports/frozen_power_equiv_timing_signoff-18.txt``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        3 of 3 items passed
   figures: power_mw=51.95 period_ns=7.52 setup_slack_ns=0.23689 hold_slack_ns=0.1515
   SIGNOFF PASS fkf-2: 31 passed; not applicable: levels, faults, record

51.95 mW is 18.9% below 1.2's 64.08 mW; the 0.87 mW over v2-6 is mostly
the tree's new delay cells. On its extraction (``make reports-2``, excerpts
``runs/reports/*_signoff-18.txt``) the stream port registers arrive at
2.563 to 2.685 ns and the core registers at 2.225 to 2.433 ns, inside both
windows, with the highest arrival 0.015 ns under the cap; every stream port
meets the neighbor at both corners (``res_ready`` +0.237 ns at the slow
corner); global routing left 8 overflow markers in the design and none in
the register file region; the typical clock slew is 108.8 ps.

``make signoff`` from a clean checkout of 33c7709 with a new build folder
(signoff-19) rebuilt the layouts of 1.0, 1.1, 1.2 and 2.0 to DEFs
29d0ce1a4f, 98ed1c4186, 66272572ad and de25fb6b9c and passed all 28 of its
steps; ``make release`` then passed in that checkout with nothing open
(release-4).

Sign-off's design rule check with the kit's extra rules (``make
drc-extra``) found no marker on v2-10's GDS, 862 rules (drc-extra-12).
