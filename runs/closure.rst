.. ==========================================================================
.. closure.rst: sign-off of the layout without routing overflow
.. ==========================================================================

###############################
Closure on the Cleared Layout
###############################

The floorplan, grid and scan changes of ``runs/congestion.rst`` were routed
with ``make final`` (eight threads) and signed off with ``make signoff
SIGNOFF_FLAGS=--record``, which builds the views, runs ``signoff run
signoff/fkf.toml`` in full in both modes and at every corner, and then the
project's own checks and reports. Three such runs decided the final layout.

1 Runs
======

==========  ========  =========  ============  =========  =========  ========
Sign-off    Layout    Commit     Verdict       Setup      Hold       Power
==========  ========  =========  ============  =========  =========  ========
signoff-3   route-5   9279f12    SIGNOFF FAIL  +0.278 ns  -0.010 ns  62.58 mW
signoff-4   route-6   9771ac4    SIGNOFF PASS  +0.220 ns  +0.076 ns  63.79 mW
signoff-5   route-7   12ed6a1    SIGNOFF PASS  +0.122 ns  +0.064 ns  63.55 mW
==========  ========  =========  ============  =========  =========  ========

``signoff-3`` failed two checks:

.. code-block:: text

   fail port_buffers: 7 ports meet logic with no buffer or pad between: hwdata[0], scan_in[0], ...
   fail hold/shift/fast_1p32V_m40C: -0.010236 ns (at least 0), scan_in[0] to u_win_port.spare_data[15]$_DFFE_PN0P_/SCD

The chain rebuild after placement had joined each ``scan_in`` net straight
to the first flop, past the port's input buffer, and the repair after the
clock tree had rebuilt the cone behind ``hwdata[0]`` without its buffer.
Each chain now starts behind its port buffer, and the 296 port buffers are
held from the setup repair on. The shorter port path also missed hold in
``shift`` mode, which the functional SDC leaves untimed. Besides the step
after the tree, the ECO now reads the shift SDC on its extracted wires and
repairs any hold under 0.05 ns (``flow/eco.tcl``); on ``route-7`` it read
+0.060 ns and did nothing.

``signoff-4`` passed, but its routed core registers reached 2.552 ns, over
the plan's window, and the latest port register 2.658 ns, 0.042 ns under
the cap; the tree targets were lowered by 0.05 and 0.03 ns. Its scan shift
check failed on chain 1, one cycle short, which section 4 explains.
``signoff-5`` is the final layout. Its figures, as recorded in
``runs/signoff.csv``:

.. code-block:: text

   figures: bench_cycles_per_block=26174 synth_cells=48514 die_area_um2=3.3708e+06
   core_area_um2=3.2087e+06 cell_area_um2=1.1267e+06 wire_length_um=5.8038e+06
   power_mw=63.548 period_ns=7.52 setup_slack_ns=0.12182 hold_slack_ns=0.064313
   SIGNOFF PASS fkf: 30 passed; not applicable: frozen, levels, faults, record

``make signoff`` on ``route-7`` passed every step:

.. code-block:: text

   views              PASS
   signoff-command    PASS
   check-floorplan    PASS
   scan-final         PASS
   xcheck             PASS
   report-clock       PASS
   report-regfile     PASS
   test-own-checks    PASS
   test-views-check   PASS

2 Timing
========

The table gives the worst slack of each check at the fast corner in
``signoff-5`` against ``signoff-2`` on the first layout.

==========================  ===========  ===========
Check, fast corner          signoff-2    signoff-5
==========================  ===========  ===========
Setup, ``func``, slow       +0.108 ns    +0.122 ns
Hold, ``func``              +0.125 ns    +0.106 ns
Hold, ``shift``             +0.005 ns    +0.064 ns
Removal, ``func``           +0.046 ns    +0.290 ns
==========================  ===========  ===========

The worst hold paths at the fast corner, the ten worst of the fifteen in
sign-off's hold report of each mode:

.. code-block:: text

   func
   +0.106  u_mask.write_point[1][0] -> u_regfile_port.write_data[51]
   +0.109  u_mask.at_canonical[0] -> u_lane.operand_tag[15]
   +0.110  u_lane.partial_high[3][17] -> u_lane.partial_high[1][19]
   +0.111  u_input_buffer.u_ib_b1.data_register[1] -> u_lane.partial_high[2][18]
   +0.114  u_lane.partial_addend_real[13] -> u_lane.factor_multiplicand_real[11]
   +0.136  u_control.fabric_threshold[14] -> u_control.fabric_threshold[13]
   +0.138  u_control.fabric_vel_hi[9] -> u_control.held_vel_hi[4]
   +0.142  u_control.fabric_vel_hi[11] -> u_control.fabric_vel_hi[2]
   +0.143  u_control.held_vel_lo[14] -> u_control.held_vel_lo[15]
   +0.145  u_control.fabric_threshold[6] -> u_control.fabric_block_count[9]
   shift
   +0.064  scan_in[0] -> u_win_port.spare_data[59]
   +0.106  u_mask.write_point[1][0] -> u_regfile_port.write_data[51]
   +0.109  u_mask.at_canonical[0] -> u_lane.operand_tag[15]
   +0.110  u_lane.partial_high[3][17] -> u_lane.partial_high[1][19]
   +0.111  u_input_buffer.u_ib_b1.data_register[1] -> u_lane.partial_high[2][18]
   +0.136  u_control.fabric_threshold[14] -> u_control.fabric_threshold[13]
   +0.138  u_control.fabric_vel_hi[9] -> u_control.held_vel_hi[4]
   +0.142  u_control.fabric_vel_hi[11] -> u_control.fabric_vel_hi[2]
   +0.143  u_control.held_vel_lo[14] -> u_control.held_vel_lo[15]
   +0.145  u_control.fabric_threshold[6] -> u_control.fabric_block_count[9]

3 Clock and register file
=========================

``make reports`` reads the final database and sign-off's own extraction of
the run that passed (``build/signoff/full/parasitics``). The clock report of
``signoff-5``, late arrivals at the slow corner with the SDC's derates:

.. code-block:: text

   Group                     Sinks     Min     Max    Mean  Spread  Plan
   Stream port registers       399   2.509   2.644   2.561   0.135  2.55 to 2.70 ns, outside
   Core registers             7506   2.287   2.481   2.385   0.194  2.20 to 2.50 ns, inside
   SRAM clock pins               8   1.015   1.159   1.049   0.144
   hclk registers              664   0.757   0.869   0.836   0.112
   Highest clk arrival 2.644 ns, limit 2.700 ns, margin 0.056 ns

The core registers now spread over 0.194 ns, inside the plan's 0.30 ns
window and its 2.20 to 2.50 ns, where ``route-4`` spread over 0.34 ns. The
stream port registers' mean of 2.561 ns is inside its window, but the
earliest of them arrive 0.041 ns before 2.55 ns. The same report on
``signoff-4`` read 2.633 to 2.658 ns there, so the lower port target moved
the group by 0.08 ns and widened it.

The register file report of ``signoff-5``:

.. code-block:: text

   Region regfile_lane (from build/flow/placed.def): (603.13 322.68) (1479.60 1222.06) um
   Cells of u_regfile* and u_lane*: 23481, placed in (598.08 321.30) (1486.56 1224.72) um, 33 outside the region
   Global routing overflow: 0 in the design, 0 in the region (0 of 0 markers)

   Paths                                  Starts   Ends  Setup(s)   Hold(s)  Setup(f)   Hold(f)
   Read, entries to lane operands           2048     87     2.249     0.838     5.601     0.301
   Read, entries to store and mask          2048    739     1.489     1.054     5.329     0.367
   Write-back, lane and load to entries      747   2048     0.745     0.961     4.762     0.339
   REGFILE REPORT PASS

4 Scan shift in zero-delay models
=================================

On ``route-6`` the scan shift simulation of the final netlist measured
chain 1 at 1,128 cycles against its recorded 1,129. A trace of every scan
data pin back through buffers and inverters found each chain whole, with no
flop skipped, no inversion and no branch. The kit's cell models have no
delay, so a flop whose clock passes more tree buffers than its
predecessor's takes the predecessor's new value in the same edge; sign-off
read +0.076 ns of hold in ``shift`` mode on that layout. The simulation now
reads a copy of the models in which each flop's output has 0.1 ns of delay,
and all eight chains shift at their recorded lengths on both layouts. The
check still fails on a cut chain link and on an SRAM enable left open.

5 Equivalence
=============

Sign-off's own equivalence check still notes that 2 of 28,065 compare points
rest on 20,000 random cycles, different points in each run:
``u_ingress.product_part3[10]`` and ``[16]`` in ``signoff-5``, ``[10]`` and
``[12]`` in ``signoff-4``, ``[12]`` and ``[16]`` in ``signoff-3``. The project's
equivalence step proves all 2,655 compare points of the RTL against the
globally placed netlist, with a checked certificate, and now fails on any
point that is not proven. The same step on the final netlist was not
decided: the tree's clock gate copies leave 2,330 registers without a
partner, and a run that allowed the copies and named both resets ended
after 520 s with 163 points undecided. Both stood in ``signoff/pending``
until the proof of the synthesized netlist closed the chain
(``runs/release.rst``, section 4).

6 Extra design rules
====================

``make drc-extra`` ran sign-off's design rule check with the kit's extra
rules on the GDS and DEF of ``route-7``, copied aside with the same sha1
(GDS f6eedced, DEF 4ae38309), in the background with six threads.
It passed: 862 KLayout rules, main and extra, with no marker, the GDS
equal to the database (no shape missing, no cell different), in 4,616 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4616 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

The same check on the layout of ``route-4`` (``drc-extra-base``) ran 862
KLayout rules and found no marker in 5,406 s on four threads.

Not run: density, which needs fill that the flow does not draw.
