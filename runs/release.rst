.. ==========================================================================
.. release.rst: stream port arrivals, equivalence chain and release 1.0
.. ==========================================================================

####################################
Stream Port Arrivals and Release 1.0
####################################

The layout of ``route-7`` passed sign-off, but its stream port registers
arrived at 2.509 to 2.644 ns, the earliest 0.041 ns before the plan's window
of 2.55 to 2.70 ns, while the DMA neighbor balances its own port registers
to 2.7 ns. Two clock tree changes moved them into the window
(``route-8``, ``route-9``). Release 1.0 is the layout of ``route-9``. The
equivalence chain from the RTL to the final netlist was closed, the views
check was widened and the abstract was routed on a test die.

1 Runs
======

Each layout was built with ``make final`` at eight threads and signed off
with ``make signoff`` (eight threads), which runs sign-off in full and then
every own check and report.

==========  ========  =======  ============  =========  =========  ========  =================  =================
Sign-off    Layout    Commit   Verdict       Setup      Hold       Power     Port registers     Core registers
==========  ========  =======  ============  =========  =========  ========  =================  =================
signoff-5   route-7   12ed6a1  SIGNOFF PASS  +0.122 ns  +0.064 ns  63.55 mW  2.509 to 2.644 ns  2.287 to 2.481 ns
signoff-6   route-8   8a93648  SIGNOFF FAIL  +0.332 ns  +0.067 ns  63.58 mW  2.602 to 2.629 ns  2.196 to 2.463 ns
signoff-7   route-9   bd70c7b  SIGNOFF PASS  +0.077 ns  +0.115 ns  63.48 mW  2.602 to 2.629 ns  2.265 to 2.460 ns
==========  ========  =======  ============  =========  =========  ========  =================  =================

Arrivals are those of the clock insertion report on sign-off's own slow
extraction. ``signoff-6`` failed only its ``record`` check, because setup
had moved from the recorded +0.122 ns to +0.332 ns, more than 2% of the
period. ``signoff-7`` ran with ``--record``, wrote ``runs/signoff.csv`` and
passed 30 checks, and every own step of ``make signoff`` passed.

2 Stream port registers
=======================

The tree balances the three port branches (``u_win_port``, ``u_tail_port``
and ``u_res_port``) to the latest of them on placement wires, adding delay
cells, and then sets the group's arrival with the group buffer. On
``route-7`` the result branch was built 0.034 ns short of the window
branch, and the smallest delay cell took it 0.080 ns past it.

.. code-block:: text

   CTS: clk_u_res_port_buffer built to 1.346 ns
   CTS: clk_u_win_port_buffer built to 1.380 ns
   CTS: clk_u_res_port_buffer lengthened by 1 cells to 1.460 ns

The other two branches then stood 0.08 to 0.11 ns earlier than the result
branch, and the routed group spread over 0.135 ns (window 2.509 to 2.518 ns,
tail 2.526 to 2.536 ns, result 2.632 to 2.644 ns). The tree script now takes
a delay cell out again when it overshoots the target by more than the
shortfall, and the port target went from 2.57 to 2.62 ns.

On ``route-8`` the port group was 2.602 to 2.629 ns, but the same rule took
the egress branch's second cell, whose overshoot of 0.037 ns matched the
shortfall of 0.036 ns, and the earliest core registers arrived at 2.196 ns,
under the plan's 2.20 ns. A higher core target did not help, because 0.02 ns
is below the tree's 0.03 ns tolerance and the script added no cell. A cell
now comes out only when its overshoot exceeds the shortfall by more than
the tolerance. On ``route-9`` the core is back to its ``route-7`` branches.

==========================  =================  =================  =================
Group, slow corner          route-7            route-8            route-9
==========================  =================  =================  =================
Stream port registers       2.509 to 2.644 ns  2.602 to 2.629 ns  2.602 to 2.629 ns
Port mean                   2.561 ns           2.612 ns           2.612 ns
Core registers              2.287 to 2.481 ns  2.196 to 2.463 ns  2.265 to 2.460 ns
SRAM clock pins             1.015 to 1.159 ns  1.021 to 1.126 ns  1.003 to 1.115 ns
Latest ``clk`` sink         2.644 ns           2.629 ns           2.629 ns
==========================  =================  =================  =================

The stream port report of ``make reports`` times every stream port against
a clock at the DMA neighbor's arrival, 2.70 ns at the slow corner and
1.17 ns at the fast corner (Mahimahi-FKF Specification, section 8.4), in
place of the block's mean reference. On ``route-9`` (``signoff-7``'s
extraction) every stream port has one delay on that clock, and every path
meets timing.

.. code-block:: text

   Slow corner, neighbor at 2.700 ns, port registers 2.602 to 2.629 ns
   Interface    Ports  Max delay  Min delay    Setup     Hold
   window in       66      3.000      0.000    1.812    1.273
   window out       1      3.000      0.000    2.076    1.508
   tail in         66      3.400      0.000    1.545    1.205
   tail out         1      3.400      0.000    1.488    1.782
   result in        1      3.800      0.000    0.393    1.159
   result out      66      3.800      0.000    1.998    0.307

   Fast corner, neighbor at 1.170 ns, port registers 1.124 to 1.138 ns
   window in       66      3.000      0.000    3.336    0.452
   window out       1      3.000      0.000    3.457    0.521
   tail in         66      3.400      0.000    2.984    0.438
   tail out         1      3.400      0.000    3.042    0.581
   result in        1      3.800      0.000    2.265    0.433
   result out      66      3.800      0.000    2.972    0.067

The tightest figure is the hold of ``res_data`` at the neighbor at the fast
corner, +0.067 ns: the neighbor's fast-corner arrival may be up to 0.067 ns
later than the 1.17 ns derived for it. At the slow corner it may lie
anywhere from 1.541 to 3.007 ns. The same report on ``route-7`` read
+0.089 ns for that hold and +0.292 ns for the setup of ``res_ready``
(+0.393 ns now).

3 Timing
========

The ten worst setup paths of each mode at the slow corner on ``route-9``,
from ``make report-setup`` on ``signoff-7``'s extraction, one path to each
endpoint, recovery checks left out. Sign-off's own setup report of
``signoff-7`` gives the same first five ``func`` paths within 1 ps.

.. code-block:: text

   func
   +0.076  u_regfile_port.read_addr[6]               -> u_sequencer.u_store_path.stored_word[37]
   +0.110  u_regfile_port.read_addr[6]               -> u_mask.bin_point[1][5]
   +0.235  u_sequencer.g_lane[0].u_issue.issue_bottom[1] -> u_lane.operand_bottom[7]
   +0.263  u_sequencer.g_lane[0].u_issue.issue_top[4]    -> u_lane.operand_top[27]
   +0.430  u_regfile_port.read_addr[10]              -> u_sequencer.u_store_path.stored_word[39]
   +0.453  u_sequencer.g_lane[0].u_issue.issue_bottom[1] -> u_lane.operand_bottom[5]
   +0.466  u_regfile_port.read_addr[2]               -> u_mask.imag_magnitude[7]
   +0.493  u_regfile_port.read_addr[6]               -> u_mask.bin_point[1][18]
   +0.495  u_sequencer.g_lane[0].u_issue.issue_top[4]    -> u_lane.operand_top[7]
   +0.510  u_regfile_port.read_addr[10]              -> u_mask.bin_point[1][7]
   shift
   +25.664  haddr[3] -> u_control.hrdata[19]
   +25.943  haddr[2] -> u_control.hrdata[14]
   +25.964  haddr[6] -> u_control.hrdata[7]
   +25.980  haddr[2] -> u_control.hrdata[5]
   +26.059  haddr[3] -> u_control.hrdata[26]
   +26.065  haddr[2] -> u_control.hrdata[3]
   +26.067  haddr[6] -> u_control.hrdata[29]
   +26.077  haddr[2] -> u_control.hrdata[1]
   +26.080  haddr[3] -> u_control.hrdata[28]
   +26.080  haddr[6] -> u_control.hrdata[16]

The worst ``func`` paths run from the register file's read address
registers through the 64:1 read multiplexer to the store and mask
registers, and from the issue registers to the lane's operands, as on
``route-7``, whose worst path (+0.122 ns) ended at ``stored_word[49]``. The
0.05 ns lost was not traced further. Hold is +0.115 ns in both modes at the fast corner,
where ``route-7`` read +0.064 ns in ``shift``. The ECO's shift round found
-0.002 ns on the flow's extraction of ``route-9`` and put in 39 hold buffers,
which routed without a violation.

4 Equivalence chain
===================

Sign-off's ``equiv`` check proves the final netlist equal to the
synthesized netlist (``files.synth``) and fails on any point it cannot
decide. ``make equivalence-synth`` now proves the synthesized netlist equal
to the RTL, with ``scan_en`` and ``test_mode`` at 0 and the scan outputs
taken off, and fails on any point that is not proven.

.. code-block:: text

   equivalence PASS: 2655 of 2655 compare points, 7.4 s on 8 threads, every one proven and the certificate checked

The two proofs join at the synthesized netlist, so the final netlist equals
the RTL in ``func`` (``scan_en`` and ``test_mode`` at 0) with every point
proven. Sign-off's own ``rtl`` check, which compares the RTL with the final
netlist directly, still rests 3 of 28,065 points on 20,000 random cycles in
``signoff-7`` (``u_ingress.product_part3[10]`` to ``[12]``), and says so in a
note. The pending row for it was removed. The step runs in CI and in
``make signoff``.

5 Views and the abstract
========================

``make views`` now also holds the ports of the LEF, both Liberty files and
the netlist to one set of names and directions, and compares six arcs of
each Liberty file (setup of ``win_data[0]``, hold of ``haddr[0]`` and the
clock-to-output of ``res_data[0]``, rise and fall) with the block's own
timing on the same extraction, within 1% or 0.5 ps. On ``route-7`` every
setup and hold arc agreed exactly, and the later of the two
clock-to-output groups read 0.56 to 0.81 ps above the timed arrival, inside
the 1% limit. ``make test-views-check`` plants a missing pin, two flipped
directions and a setup arc 5% high, and each fails.

``make abstract-access`` places the abstract on a test die 20.16 um larger
on the west and south and routes each of the 317 signal pins to a pin on
the die's edge, on Metal1 to TopMetal1.

.. code-block:: text

   nets                                    317
   routed nets                             317
   unrouted nets                             0
   violations after detailed route           0
   ACCESS CHECK PASS: all 317 pins reached from the die edge without a violation

The obstruction over the whole outline was left as written. The router
reaches each pin from the edge on its own layer, with 0.05 um between its
wire and the obstruction on each side, and neither this router nor a
second one counts that as a spacing error. A chip router that applies
obstruction spacing there would need the obstruction cut back from the
pins. Both bad abstracts of ``make test-abstract-access`` (``clk`` 500 um
and 2 um inside the outline) stop at pin access and fail, so the check's
count of routing violations has not been seen to fail on a bad abstract.

6 Extra design rules
====================

``make drc-extra`` ran sign-off's design rule check with the kit's extra
rules on the GDS and DEF of ``route-9`` in a run of its own, on six threads
(``drc-extra-9``). It passed with no marker. Density was not checked, since
the flow draws no metal fill.

7 Release run
=============

``make release`` runs ``signoff run signoff/fkf.toml --release`` on the
layout of ``route-9``, with its own output folder. On the commit tagged
``v1.0`` it passed with nothing open and no pending row (``release-1``),
with the figures of ``signoff-7``.

``make signoff`` from a clean checkout of commit 9845abc, with a new build
folder and eight threads, rebuilt ``route-9`` to the same DEF (sha1
29d0ce1a4f) and gave SIGNOFF PASS with the figures that ``signoff-7``
recorded, and every own step passed (``signoff-8``). Its ``lock`` check
did not apply in that folder, so the limits' copy was compared only in
``signoff-7`` and ``release-1``. Its clock insertion and stream port reports
equal those of ``signoff-7`` line for line.

8 Run excerpts
==============

``drc-extra-9`` (``make drc-extra``, six threads, on the layout of
``route-9``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5083 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules, 0 markers

``release-1`` (``make release`` on ``v1.0``, eight threads):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_block=26174 synth_cells=48514 die_area_um2=3.3708e+06 core_area_um2=3.2087e+06
   cell_area_um2=1.1263e+06 wire_length_um=5.7931e+06 power_mw=63.478 period_ns=7.52 setup_slack_ns=0.076572
   hold_slack_ns=0.11461 timed_endpoints=45113 exceptions=14 excepted_endpoints=1830 max_delays_ns=47.52
   SIGNOFF PASS fkf: 31 passed; not applicable: frozen, levels, faults

``make signoff`` from a clean checkout of ``v1.0`` itself, with a new build
folder and eight threads (``signoff-9``), rebuilt the same DEF (sha1
29d0ce1a4f) and gave the same figures and SIGNOFF PASS, and all fourteen
steps passed, the setup path report included.

.. code-block:: text

   views              PASS
   signoff-command    PASS
   equivalence-synth  PASS
   check-floorplan    PASS
   scan-final         PASS
   xcheck             PASS
   report-clock       PASS
   report-regfile     PASS
   report-ports       PASS
   report-setup       PASS
   abstract-access    PASS
   test-own-checks    PASS
   test-views-check   PASS
   test-abstract-access PASS
