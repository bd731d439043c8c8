.. ==========================================================================
.. speed.rst: the 150 MHz speed grade of release 3.0
.. ==========================================================================

#############################
Release 3.0 Speed Grade Runs
#############################

Release 3.0 runs ``clk`` at 6.66 ns with the RTL, outline and pins of
release 2.0. Each run below is a whole layout from synthesis (``make
v3-final``) judged by sign-off's timing check alone, except signoff-20,
which ran every check. The figures are sign-off's, at the slow corner.

1 Measure first
===============

``make classes-2`` timed the 2.0 layout (v2-10) at 6.66 ns with the 3.0
constraints on sign-off's extraction of signoff-18. The excerpt is
``runs/reports/path_classes_2.0_classes-2.txt``.

=====================================  ========  ====  ========
Class                                  WNS (ns)  Ends  TNS (ns)
=====================================  ========  ====  ========
Stream ports                           -0.623    46    -10.81
AHB-Lite ports and crossings           -0.180    7     -0.43
Write-back into the entries            -0.521    199   -40.76
Configuration into datapath            -0.623    62    -14.13
Sequencer issue into lane operands     -0.603    38    -12.52
Register-file read select              -0.606    101   -28.27
Read data into mask and store          met       0     0
SRAM read and write                    -0.594    71    -20.70
Others (lane arithmetic)               -0.349    106   -13.73
=====================================  ========  ====  ========

The worst path of every class spends 1.5 to 5.0 ns in x1 cells: a
``nand4_1`` on an 81 fF net takes 1.29 ns in the read select, and the
write-back's enable runs through ten ``buf_1`` in series. Wire delay stays
under 0.28 ns and clock skew under 0.07 ns, except at the SRAM data gates
(-0.27 ns). The cells were sized for 7.52 ns, so the first fix is synthesis
and repair at 6.66 ns, and an RTL change only where that fails.

2 Runs
======

=======  =========  ========  ==========================================================
Run      Setup ns   Hold ns   Change and result
=======  =========  ========  ==========================================================
v3-1     -0.094     --        flow at 6.66 ns: every class met but ``res_ready``
v3-2     -0.047     --        neighbor offsets in the flow (from the mean arrival)
v3-3     --         --        tree stage stopped: a port leaf 2.738 ns on the estimate
v3-5     -0.059     --        port window aimed by the last repair; two nets unextracted
v3-6     -0.161     0.148     port round ahead of the repair; ``res_ready`` over-padded
v3-8     -0.016     0.148     hold cells trimmed on ``res_ready``; ``res_data`` padded
v3-9     +0.070     0.151     fast corner's -min offset in the flow; ``rst_n`` unbuffered
v3-10    +0.026     0.152     port buffers held, tree aimed at 2.60 ns: signoff-20 passes
v3-11    +0.008     0.151     core branch balance tried, not kept
v3-12    -0.009     0.152     core balance ahead of the repair: ``res_ready`` gets a hold cell
v3-13    -0.018     0.152     core round ahead of the shift round: another hold cell
v3-14    +0.002     0.147     core round last: core 2.203 to 2.506 ns, late end past
v3-15    --         --        leaves alone, two passes: 2.217 to 2.515 ns on the repair's
                              extraction
v3-16    -0.006     0.147     branches at both ends: heads load the core logic buffer
v3-17    --         --        heads kept: register file branch 0.079 ns for 0.044 asked
v3-18    --         --        no register file branch move: 2.228 to 2.510 ns
v3-19    --         --        leaves judged with their neighbors: 2.228 to 2.505 ns
v3-20    --         --        branch moves bounded, heads guarded: 2.233 to 2.505 ns
v3-21    +0.038     0.148     stock-tree nodes of every depth: signoff-21 passes, but
                              2 overflow edges in the register file region
v3-22    +0.162     0.151     soft blockage at the mouth under ``u_wm0``: no overflow
                              there; ``u_wm0`` wrapper 2.520 ns after the core round
v3-23    +0.162     0.150     second core round: signoff-22 passes, every report passes
=======  =========  ========  ==========================================================

Runs v3-12 to v3-20 and v3-22 were trials with changes not committed; the runs marked -- were judged on the last repair's own
extraction and not timed at sign-off. Each finding is in Mahimahi-FKF
Design Review, section 6 (S14 to S22).

No class needed an RTL change: v3-1 met every register-to-register class
at 6.66 ns. The remaining misses were all at the stream ports, where the
DMA neighbor's 2.70 ns registers, the hold padding that sign-off's -min
rule asks for, and the port registers' window meet. Mahimahi-FKF Design
Review, section 6, gives each finding with its fix.

3 Sign-off of v3-10
===================

``signoff run signoff/fkf_3.toml --record`` (signoff-20): SIGNOFF PASS, 31
checks, ``period_ns`` 6.66, ``power_mw`` 56.79 (goal 61.6), setup +0.026 ns,
hold +0.152 ns (0.15153 against 2.0's 0.1515). ``make report-clock`` on
its extraction: stream port registers 2.577 to 2.690 ns, but the core
registers at 2.182 to 2.502 ns, outside the plan's 2.20 to 2.50 ns.

``make report-ports`` was first run there with the flow folder already
holding v3-11's database, and paired it with v3-10's extraction: it read
``res_ready`` 0.014 ns short of the neighbor. On v3-10's own database it
reads +0.059 ns and passes. The reports' provenance step now fails on such
a pair (Mahimahi-FKF Design Review, section 6, S19).

4 Sign-off of v3-21
===================

signoff-21 on v3-21 passed (SIGNOFF PASS, 31 checks, 56.97 mW, setup
+0.038 ns, hold +0.148 ns) and ``make report-clock`` read the core at
2.203 to 2.494 ns, but ``make report-regfile`` then found two gcell edges
over capacity inside the register file's region at global routing, a
figure that 2.0 held at zero. Its record was not committed.

5 Sign-off of v3-23, release 3.0
================================

``signoff run signoff/fkf_3.toml --record`` (signoff-22) on v3-23 (DEF
9049deda11): SIGNOFF PASS, 31 checks, ``period_ns`` 6.66, ``power_mw``
57.92 (goal 61.6), setup +0.162 ns (``res_ready``), hold +0.150 ns,
frozen ports, pins, pin order and outline equal to the 2.0 DEF, coverage
99.39% lines and 98.60% branches, mutants 86.7% and 90%, bench 26,174
cycles per block, typical clock slew 113.25 ps, IR drop 0.14% on each
rail, DRC (main rules), LVS and routing clean. Excerpt:
``runs/reports/frozen_power_equiv_timing_signoff-22.txt``.

The project's reports on its extraction (``make reports-3``, excerpts in
``runs/reports/*_signoff-22.txt``) all pass: core registers 2.259 to
2.488 ns, stream port registers 2.550 to 2.662 ns, spare flops inside
their windows; no overflow in the register file region (10 gcell edges
outside it); every stream port meets the neighbor at both corners
(``res_ready`` +0.161 ns at the slow corner). ``make classes-3`` finds
no failing endpoint in any class at 6.66 ns
(``runs/reports/path_classes_3.0_signoff-22.txt``), against the 630 of
the 2.0 layout:

=====================================  ==============  ===============  ==========================================
Class                                  2.0 at 6.66 ns  3.0              Fix that moved it
=====================================  ==============  ===============  ==========================================
Stream ports                           -0.623 ns, 46   met              neighbor offsets in the constraints, port
                                                                        window and hold trim in the last repair
AHB-Lite ports and crossings           -0.180 ns, 7    met              synthesis and repair at 6.66 ns, the
                                                                        AHB-Lite setup arc budget
Write-back into the entries            -0.521 ns, 199  met              synthesis and repair at 6.66 ns
Configuration into datapath            -0.623 ns, 62   met              synthesis and repair at 6.66 ns
Sequencer issue into lane operands     -0.603 ns, 38   met              synthesis and repair at 6.66 ns
Register-file read select              -0.606 ns, 101  met              synthesis and repair at 6.66 ns
Read data into mask and store          met             met              --
SRAM read and write                    -0.594 ns, 71   met              synthesis and repair at 6.66 ns
Others (lane arithmetic)               -0.349 ns, 106  met              synthesis and repair at 6.66 ns
=====================================  ==============  ===============  ==========================================

The power table (``make power-table``,
``runs/reports/power_table_signoff-22.txt``) against 2.0's at 7.52 ns, in
mW:

=============================  ========  ========
Group                          2.0       3.0
=============================  ========  ========
Clock tree buffers and wires   18.97     20.25
Clock gates                    8.47      9.30
Register clock pins            8.58      9.64
Register internal and data     4.69      5.36
Combinational                  7.98      9.69
SRAMs                          3.25      3.67
Leakage                        0.02      0.02
Total                          51.95     57.92
=============================  ========  ========

The frequency alone scales 2.0's 51.95 mW to 58.66 mW. Combinational
power grew 21% where the frequency grew 13%, for the larger cells that
6.66 ns needs; the clock tree grew 7%, with 1,017 tree buffers against
1,182.

``make signoff`` from a clean checkout of d02ec5b with a new build folder
(signoff-23) rebuilt 1.0, 1.1, 1.2 and 2.0 to their DEFs and 3.0 to
9049deda11, and passed all 32 steps, its sign-off run with the record
compared and equal. The first invocation stopped after its six layout and
view steps when the machine's disk filled; the second, in the same folder,
found them up to date and ran every step. ``make release`` then passed in
that checkout with nothing open (release-5, SIGNOFF PASS, 32 checks).
``make drc-extra`` on v3-23 (drc-extra-13) was started in the working
build and had not finished when this record was written; it stays open.
