.. ==========================================================================
.. release_1_2.rst: sign-off and records of release 1.2
.. ==========================================================================

###########
Release 1.2
###########

Release 1.2 is the layout ``metal-2``, made by the metal-only ECO of
``runs/metal.rst`` on the routed layout of ``eco-7`` (release 1.1). This
record gives its sign-off runs, the figures against 1.1 and what was left
unchecked.

1 Runs
======

The runs that decided the release are listed below. The sign-off runs ran
at seven threads each, two side by side, and the extra design rules at six.

================  ================  ========  ==================================================
Run               Layout            Commit    Result
================  ================  ========  ==================================================
``signoff-12``    ``metal-2``       75515ad   ``make signoff`` with ``--record``: SIGNOFF FAIL.
                                              The bench reached inside the design
                                              (``design``: bench/inside, five places), so the
                                              gate-level, mutant and power runs could not
                                              build it. The other 26 checks and every own step
                                              passed. The bench was rewritten to see only the
                                              ports
``signoff-13``    ``metal-2``       ed56b6b   ``make signoff`` with ``--record`` in the working
                                              build: SIGNOFF PASS, 31 checks, frozen judged
                                              against the 1.1 DEF with the base layers kept.
                                              All 28 own steps passed
``signoff-14``    ``metal-2``       ed56b6b   ``make signoff`` from a clean checkout with a new
                                              build folder: the 1.0, 1.1 and 1.2 DEFs rebuilt
                                              as 29d0ce1a4f, 98ed1c4186 and 66272572ad, every
                                              own step passed, and the sign-off run failed
                                              only its record check, since the record of
                                              ``signoff-13`` was not yet committed. After that
                                              commit (b00eab1), ``make signoff-command`` in
                                              the same build folder: SIGNOFF
                                              PASS with the same figures, 31 checks, the
                                              record check 16 of 16 within its tolerance
``release-3``     ``metal-2``       46973e8   ``make release`` on the release commit, in the
                                              build folder of ``signoff-14``: SIGNOFF PASS with
                                              the release bars, 31 checks, nothing pending, the
                                              lock check not applicable outside the project's
                                              folder
``drc-extra-11``  ``metal-2``       1f3e1e5   Sign-off's design rule check with the kit's extra
                                              rules: 862 rules, no marker, 5,412 s on six
                                              threads
================  ================  ========  ==================================================

The clean checkout of ``signoff-14`` was made at be5e05e, where ``make
eco`` built the 1.0 and 1.1 layouts (4 min 44 s), and was brought to
ed56b6b, which changed only the 1.2 testbench patch and documents, before
``make signoff``. The working tree of ``signoff-13`` held uncommitted
README edits, so its reports name the commit as dirty.

A first attempt at ``signoff-13`` and ``signoff-14`` stopped when the disk
filled (``No space left on device`` in the power run's compile). Old build
folders were removed and both runs were started again from the start.

The excerpt of the frozen, goals, equivalence, ``rtl``, timing and clock
checks of ``signoff-13`` is
``runs/reports/frozen_equiv_timing_signoff-13.txt``, written by
``scripts/signoff_excerpt.py``. The clock, register file, stream port and
setup path reports of ``make signoff`` are beside it
(``*_signoff-13.txt``), with ``runs/reports/metal_paths_signoff-13.txt``
(``make metal-paths``, the timing of the change) and
``runs/reports/masks_metal-2.txt`` (``make metal-masks``). The sign-off
figures of ``signoff-13`` are given below, with those of release 1.1
(``signoff-10``).

=================================  =================  =================
Figure                             1.1                1.2
=================================  =================  =================
Setup, worst, both modes           +0.078 ns          +0.077 ns
Hold, worst, both modes            +0.115 ns          +0.115 ns
Clock slew, worst (typical)        148.27 ps of 150   148.27 ps of 150
Clock insertion, latest ``clk``    2.637 ns           2.637 ns
``hclk`` registers, arrival        0.704 to 0.899 ns  0.706 to 0.900 ns
Stream ports, tightest             +0.068 ns          +0.068 ns
Power, workload                    64.08 mW           64.08 mW
Static drop, VSS and VDD           0.17%, 0.13%       0.17%, 0.13%
Standard-cell area                 1,144,810 um2      1,144,807 um2
Wire length                        5.932 m            5.933 m
Synthesized cells                  48,903             48,642
Registers in the chains            8,619              8,621
Timed endpoints                    45,389             45,401
Coverage, lines and branches       99.37%, 98.56%     99.37%, 98.57%
Mutants caught, all and control    86.7%, 90%         86.7%, 90%
Cells added, removed, moved        1,788, 276, 0      0, 0, 0
Nets rerouted                      2,849              41
=================================  =================  =================

The worst setup path is now the AHB-Lite read path from ``haddr[4]`` to
``hrdata[6]`` (+0.077 ns), which 1.1 met with +0.275 ns, beside the
register file path of 1.0 and 1.1 (+0.078 ns). ``runs/metal.rst``, section
4, gives its cause. The clock slew limit is still met by 1.73 ps at
``u_control.last_sat_count[7]``, on a ``clk`` leaf that 1.2 left as it
was: the two used flops are ``hclk`` flops and were already on their
leaves, so no clock net or load changed. The used flops arrive at 0.706
ns (slow), the earliest of the ``hclk`` registers, whose mean is 0.839 ns
in the clock report. The synthesized cell count is that of the 1.2 netlist, which sign-off
proves against the layout, and differs from 1.1's because synthesis of
the new RTL chose other gates; the layout's cells are those of 1.1.

2 Not checked
=============

- The lock check of the clean-checkout and release runs is not applicable
  outside the project's folder, as for 1.0 and 1.1.
- Only one bench seed per run was tried for the clear that meets a set,
  and the meets depend on the report's phase (``tb/README.rst``).
- Metal fill and the density rules were not run, as for 1.0 and 1.1.
- The AHB-Lite input arcs and the read path were not improved, since only
  metal could change.
- Sign-off's ``rtl`` check rests 2 of 28,221 compare points on random
  cycles (``u_ingress.product_part3[10]`` and ``[12]``) and says so;
  sign-off's ``equiv`` check and ``make metal-equivalence-synth`` prove
  the chain from the 1.2 RTL to the layout with every point proven.
- CI on clean clones of ed56b6b and of the release commit 46973e8 passed
  (25 steps, 35 and 25 minutes beside sign-off runs, over the 20 minutes
  that CI aims at).
