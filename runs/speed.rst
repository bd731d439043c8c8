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
=======  =========  ========  ==========================================================

No class needed an RTL change: v3-1 met every register-to-register class
at 6.66 ns. The remaining misses were all at the stream ports, where the
DMA neighbor's 2.70 ns registers, the hold padding that sign-off's -min
rule asks for, and the port registers' window meet. Mahimahi-FKF Design
Review, section 6, gives each finding with its fix.

3 Sign-off of v3-10
===================

``signoff run signoff/fkf_3.toml --record`` (signoff-20): SIGNOFF PASS, 31
checks, ``period_ns`` 6.66, ``power_mw`` 56.79 (goal 61.6), setup +0.026 ns,
hold +0.152 ns (0.15153 against 2.0's 0.152), frozen ports, pins, pin order
and outline equal to the 2.0 DEF, coverage 99.39% lines and 98.60%
branches, mutants 86.7% and 90%, bench 26,174 cycles per block.

``make report-clock`` on its extraction: stream port registers 2.577 to
2.690 ns (window 2.55 to 2.70), spare flops inside their windows, but the
core registers at 2.182 to 2.502 ns, 0.018 ns under and 0.002 ns over the
plan's 2.20 to 2.50 ns, so the report fails. The trial v3-11 balanced the
core branches from the last repair's extraction and reached 2.196 to
2.438 ns with setup at +0.008 ns; it was not kept.

``make report-ports`` on the same extraction times every stream port
against a neighbor clock of 2.70 ns (1.17 ns fast) without derates and
reads ``res_ready`` 0.014 ns short of setup at the slow corner (the
fast corner passes), where sign-off on the constraints' offsets reads the
block met; the report fails and the item stays open.

Not run on v3-10: ``make signoff`` from a clean checkout, ``make release``,
``make drc-extra``, the power table and the register file report.
