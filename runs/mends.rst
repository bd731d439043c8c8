.. ==========================================================================
.. mends.rst: the two mends of release 3.0 and their ECO
.. ==========================================================================

##########################
Release 3.0 Mends and ECO
##########################

Two defects of the 2.0 RTL, which release 3.0 had laid out unchanged, were
mended in the RTL (``eco/3.0/rtl.patch``) and wired into the routed 3.0
layout of v3-23 by functional ECO (``eco/mend.mk``). The figures are
sign-off's, at the slow corner unless stated.

1 Completion before the last beat left
======================================

The egress formed ``block_done`` from its own handshake with the result
port buffer ``u_res_port``, so the last beat entered the two-entry buffer,
and ``BLOCK_COUNT``, ``SAT_COUNT``, ``NOTCH_POWERn``, ``NOTCH_ACTIVE`` and
``BLOCK_DONE`` moved, while beats 516 and 517 still waited at the port
with ``res_ready`` low. The same signal cleared the saturation count and
released the sequencer's ``result_pending``. The mend takes the completion
from the port's handshake (``res_valid``, ``res_ready`` and ``res_last``
behind ``u_res_port``) and registers it in the egress, since ``res_ready``
arrives late in the cycle. The unit testbench's ``+hold`` runs hold
``res_ready`` low after beat 515 for 3,000 cycles: on the 2.0 RTL they fail
with ``BLOCK_COUNT read 1 ... with beat 516 of block 0 next, expected 0``,
and on the mended RTL the registers move 34 to 155 ns after beat 517 is
taken. The block period with streams that never stall is unchanged (the
workload run gives 26,174 cycles).

2 A short rst_n inside the commit handshake
===========================================

After a compute reset the first request was judged on the acknowledge
synchronizer's reset value, not on the fabric's acknowledge, so a commit
taken just before ``rst_n`` was applied, and the short request could start
a handshake that took a commit written after the release without the
compute side seeing it. A sweep of ``rst_n`` across the take
(``control`` runs of the unit testbench) shows more: a request raised just
before ``rst_n`` can start a handshake in the fabric domain after the reset,
and that handshake took a commit that still read as pending. Three steps
were tried on the control unit alone:

========================================  ==========================================
RTL                                       Sweep result
========================================  ==========================================
2.0                                       234 trials with a pending commit lost,
                                          49 with a taken commit applied (hclk 10 ns)
First request one clk cycle later         Passes at hclk 10 and 20 ns; at 13 ns the
                                          sides run out of step and ``COMMIT`` reads
                                          1 again for up to 844 ns
Void of a handshake whose request falls   Without it, 320 trials lose a pending
within two cycles, first request 16 clk   commit (hclk 10 ns); with it every run
cycles later                              passes, hclk 10, 13 and 20 ns
========================================  ==========================================

The mended control unit sets ``compute_alive`` on the 16th ``clk`` edge
after the release and raises its first request on the next, and the fabric side returns
the take of a handshake whose request falls within two cycles of its start
to the pending commit (Mahimahi-FKF Specification, section 7). A first
count written as ``settle_count + 4'(~compute_settled)`` added 14 each cycle
and never held; the bench caught it with 110 errors at seed 1.

3 A new layout from the mended RTL
==================================

The 3.0 flow run on the mended netlist from synthesis (v3-24) did not
close. The core clock round left the core registers at 2.270 to 2.578 ns on
its extraction, past the window's 2.50 ns: the register file branch spread
2.366 to 2.554 ns, its chain already at x16, and no resizing or removal of
its delay stage met the 3 ps rule for the other branches. Its last repair
also put back a hold cell with a flipped orientation one row off, which
failed the placement check; the 3.0 base does not reach that code. v3-24
was left, and the mends went into v3-23 by ECO instead.

4 The ECO
=========

The base layout is the 2.0 netlist on the 3.0 flow, rebuilt to v3-23's DEF
(9049deda11). The ECO stages of release 1.1 copy the cones of the new and
changed registers and clock gate enables from the 3.0 netlist, prove the
patched netlist equal to it, splice the new flops into their chains, place,
route and repair the new cells alone.

=======  ===============================================  ===============  ==========================================
Run      Change                                           Setup (ns)       Worst path
=======  ===============================================  ===============  ==========================================
mend-1   First chain; ports tapped behind their first     -0.031           ``res_ready`` to ``u_res_port.out_data[18]``
         hold buffer
mend-2   Ports tapped at the end of their hold series     +0.005           ``u_lane.result_tag[2]`` to
                                                                           ``u_control.event_accum[2]``
mend-3   Repair reads the port budgets on its             +0.005           The same
         extraction, 0.1 ns setup margin
mend-4   ``compute_alive`` carries the wait, so the       +0.149           ``res_ready`` to ``u_res_port.out_data[23]``
         request's and the report's cones stay
=======  ===============================================  ===============  ==========================================

In mend-1 the tap loaded ``res_ready``'s first hold buffer (x1) with a long
wire. In mend-2 and mend-3 the cone of ``event_accum``, whose next state
took the new request condition, was copied from the lane to the control
unit in x1 cells on nets of 100 fF and more, and the repair could not size
its way out (``RSZ-0062``); a bound of 300 um on new nets left ten cells
overlapping. With the wait on ``compute_alive`` the gating term of the
request keeps its structure, and the patch shrinks from 107 cells and 252
rewired pins to 83 cells and 128 pins. The repair added 21 buffers.
Equivalence of the patched netlist to the 3.0 netlist proves every compare
point with the base's 112 spare flops unpaired. The eco repair's earlier
reading of the SDC before extraction had put ``res_ready``'s budget 0.6 ns
tight.

5 Sign-off
==========

Sign-off's run with ``--record`` on the mended layout (signoff-24) passed
every check, 31 in all, with the ahb run of the testbench on seed 2 (the
first start, on the default seed, failed only that run's meet check, S29
of the design review):

======================================  ===============  ===============
Figure                                  v3-23            signoff-24
                                        (signoff-22)
======================================  ===============  ===============
Setup slack                             +0.162 ns        +0.149 ns
Hold slack                              +0.150 ns        +0.150 ns
Power, typical                          57.92 mW         57.98 mW
Clock slew, typical                     113.25 ps        113.25 ps
Core registers                          2.259 to 2.488   2.259 to 2.488
Stream port registers                   2.550 to 2.662   2.559 to 2.670
``res_ready`` against the neighbor      +0.161 ns        +0.149 ns
Overflow, design (region)               10 (0)           5 (0)
Registers proved, netlist to layout     8,621            8,628
======================================  ===============  ===============

The ``res_ready`` paths lost 0.012 ns; its buffered net (``input9247``)
now also feeds the completion's register, and the timing of the new load
was not separated from other causes. Sign-off's
RTL check leaves two points of ``u_ingress.product_part3`` on random
cycles, where it left one for v3-23. The excerpts are
``runs/reports/*_signoff-24.txt``.
