.. ==========================================================================
.. release_1_1.rst: sign-off and records of release 1.1
.. ==========================================================================

###########
Release 1.1
###########

Release 1.1 is the layout ``eco-7``, made by the ECO of ``runs/eco.rst`` on
the routed layout of ``route-9`` (release 1.0). This record gives its
sign-off runs, the worst setup paths before and after the ECO, the cause of
the setup lost between ``route-7`` and ``route-9``, and what was left
unchecked.

1 Runs
======

The runs that decided the release are listed below. Each ran at eight
threads, the extra design rules at six.

================  ================  ========  ==================================================
Run               Layout            Commit    Result
================  ================  ========  ==================================================
``signoff-10``    ``eco-7``         0cbad37   ``make signoff`` with ``--record`` in the working
                                              build: SIGNOFF PASS, 31 checks, frozen judged
                                              against the 1.0 DEF. Every own step passed but the
                                              register file report, which found no regions in
                                              the ECO's flow folder; its ECO form (regions of
                                              the 1.0 placed DEF, overflow from ``make
                                              eco-congestion``) passed afterwards on the same
                                              extraction
``signoff-11``    ``eco-7``         33cdb7e   ``make signoff`` from a clean checkout with a new
                                              build folder: the 1.0 layout rebuilt with the DEF
                                              of ``route-9`` (29d0ce1a4f), the ECO with the DEF
                                              of ``signoff-10`` (98ed1c4186), SIGNOFF PASS with
                                              the same figures, the record check within 2%,
                                              and all 25 own steps passed
``release-2``     ``eco-7``         1c69ef8   ``make release`` on the release commit, in the
                                              build folder of ``signoff-11``: SIGNOFF PASS with
                                              the release bars, 31 checks, nothing pending, the
                                              lock check not applicable outside the project's
                                              folder
``drc-extra-10``  ``eco-7``         0cbad37   Sign-off's design rule check with the kit's extra
                                              rules: 862 rules, no marker, 4,172 s on six
                                              threads
================  ================  ========  ==================================================

The excerpt of the frozen, goals, equivalence and timing checks of
``signoff-10`` is ``runs/reports/frozen_equiv_timing_signoff-10.txt``,
written by ``scripts/signoff_excerpt.py``, and the reports of the clock,
register file, stream ports and setup paths are beside it. The sign-off
figures of ``signoff-10`` are given below, with those of release 1.0
(``signoff-7``).

=================================  =================  =================
Figure                             1.0                1.1
=================================  =================  =================
Setup, worst, both modes           +0.077 ns          +0.078 ns
Hold, worst, both modes            +0.115 ns          +0.115 ns
Clock slew, worst (typical)        105.72 ps of 150   148.27 ps of 150
Power, workload                    63.48 mW           64.08 mW
Static drop, VSS and VDD           0.17%, 0.13%       0.17%, 0.13%
Standard-cell area                 1,126,290 um2      1,144,810 um2
Wire length                        5.793 m            5.932 m
Synthesized cells                  48,514             48,903
Timed endpoints                    45,113             45,389
Coverage, lines and branches       99.36%, 98.55%     99.37%, 98.56%
Mutants caught, all and control    90%, 90%           86.7%, 90%
=================================  =================  =================

The worst setup and hold are 1.0 paths in both releases (section 2). The
clock slew limit is met by 1.73 ps at ``u_control.last_sat_count[7]``, on a
``clk_regfile_lane`` leaf that took new flops. Sign-off's ``rtl`` check
proves every point of the 1.1 layout against the 1.1 RTL, where 1.0 left
three on random runs.

2 Setup paths before and after the ECO
======================================

The ten worst setup paths of each mode at the slow corner, one path to each
endpoint, recovery checks left out, from ``make report-setup`` on sign-off's
own extraction: ``signoff-7`` for release 1.0 (``route-9``) and
``signoff-10`` for release 1.1 (``eco-7``). The excerpts are in
``runs/reports/setup_paths_signoff-7.txt`` and
``runs/reports/setup_paths_signoff-10.txt``.

=====================================================  ========  ========
``func`` path, slow corner                             1.0 (ns)  1.1 (ns)
=====================================================  ========  ========
read_addr[6] to stored_word[37]                        +0.076    +0.077
read_addr[6] to bin_point[1][5]                        +0.110    +0.110
issue_bottom[1] to operand_bottom[7]                   +0.235    +0.223
issue_top[4] to operand_top[27]                        +0.263    +0.244
``haddr[4]`` to ``hrdata[2]``                          +1.664    +0.271
``haddr[4]`` to ``hrdata[6]``                                    +0.275
``haddr[3]`` to ``hrdata[7]``                                    +0.326
``haddr[6]`` to ``hrdata[3]``                                    +0.414
scaled_odd to clipped_pair[0] (new)                    --        +0.418
``haddr[3]`` to ``hrdata[11]``                                   +0.429
=====================================================  ========  ========

The 1.0 figure of ``haddr[4]`` to ``hrdata[2]`` is that of the worst
AHB-Lite read path of 1.0, ``haddr[3]`` to ``hrdata[19]``, taken from its
``shift`` slack (+25.664 ns at 40 ns with 10 ns of input delay, so +1.664
ns at 10 ns with 4 ns). In ``shift`` the worst path of 1.1 is ``haddr[4]``
to ``hrdata[2]`` at +24.271 ns, against +25.664 ns in 1.0.

Three kinds of path changed.

- The AHB-Lite read paths into ``hrdata[0]`` to ``[11]``, and the address
  decode into ``hreadyout``, ``hresp`` and ``data_index``, are new cones:
  the ECO copied the read multiplexer and decode of the 1.1 netlist in
  place of the 1.0 cones that it removed. The copy lies in free sites
  around the control unit's registers rather than where the 1.0 repairs
  had packed and sized the old cone, and the ECO's repair may only size new
  cells and buffer new nets, which it did where a path missed. The worst
  read path lost 1.39 ns and still meets with +0.271 ns. The same cones set
  the model's larger AHB-Lite setup arcs (Mahimahi-FKF Integration Notes,
  section 7).
- ``scaled_odd`` to ``clipped_pair[0]`` is a new path of the saturation
  count in the egress.
- Two 1.0 paths into the lane's operand registers lost 12 and 19 ps. Both
  were timed again on the two layouts. On ``operand_bottom[7]`` the launch
  clock arrives 5 ps later (the net of ``clk_core_logic_buffer`` carries 4
  fF more, from the new and rerouted wires of the register file region)
  and the data path takes 10 ps longer, with the same cells, from 1 to 2
  fF more on its nets. No cell or wire of these paths was changed by the
  ECO. The two register-file read paths at the top of the list are within
  1 ps of 1.0.

3 Setup from route-7 to route-9
===============================


The worst ``func`` setup slack fell from +0.122 ns on ``route-7``
(``signoff-5``) to +0.077 ns on ``route-9`` (``signoff-7``). Both layouts
were timed again with ``scripts/setup_paths.tcl`` on their own sign-off
extraction (slow corner, ``constraints/fkf_func.sdc``), and the path to
``u_sequencer.u_store_path.stored_word[37]``, the worst of ``route-9``, was
reported on both.

================================  =================  =================
Path to stored_word[37]           route-7            route-9
================================  =================  =================
Launch register                   read_addr[9]       read_addr[6]
Launch clock arrival              2.368 ns           2.342 ns
Capture clock arrival             9.657 ns           9.642 ns
Data arrival                      8.629 ns           8.876 ns
Last three read-select stages     3.739 ns           4.018 ns
Their wire loads                  100, 45, 54 fF     109, 47, 62 fF
Slack                             +0.363 ns          +0.076 ns
================================  =================  =================

The clocks at both ends moved by under 0.03 ns, and the two arrivals moved
together, so the tree changes of ``route-8`` and ``route-9`` are not the
cause. The read select ends in the same three cells in both layouts
(``remap27156``, a nand3_1, ``remap27284``, a nor4_1, and ``remap27773``, a
nand3_1), which drive the long nets from the register file region to the
store path. On ``route-9`` those nets carry 4 to 15% more capacitance, and
the three stages take 0.28 ns longer. The address decode ahead of them was
also rebuilt by the repair after the tree, from another address bit, and
nearly cancels. The loss is therefore routing of the read select's last
nets, which the detailed router laid out differently once the tree had
changed, and not logic or clock.

4 Not checked
=============

- The proof of the patched netlist against the 1.1 RTL in one step is not
  decided. The two proofs that pass (patched netlist against the 1.1
  netlist, that netlist against the 1.1 RTL) stand in for it, beside
  sign-off's ``equiv`` and ``rtl`` checks.
- The lock check of the clean-checkout and release runs is not applicable
  outside the project's folder, as for 1.0. CI on a clean clone of
  1c69ef8 passed (19 steps, 27 minutes beside the release run, over the
  20 minutes that CI aims at, most of it the 1.1 mutant run).
- The density rules were not run, since the flow draws no metal fill.
- The clock slew at the typical corner is within 1.73 ps of its limit, and
  was not improved, since that would have meant another ECO round.
- The new AHB-Lite cones were repaired only where a path missed. Their
  setup arcs grew by up to 2.05 ns, inside the input budget, and were not
  brought back to those of 1.0.
