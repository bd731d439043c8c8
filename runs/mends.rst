.. ==========================================================================
.. mends.rst: the three mends of release 3.0 and their ECO
.. ==========================================================================

##########################
Release 3.0 Mends and ECO
##########################

Three defects of the 2.0 RTL, which release 3.0 had laid out unchanged, were
mended in the RTL (``eco/3.0/rtl.patch``) and wired into the routed 3.0
layout of v3-23 by functional ECO (``eco/mend.mk``). Sections 1 to 5 give
the first two mends and the layout of signoff-24, and section 6 the third,
which the same ECO now wires in with them. The figures are sign-off's, at
the slow corner unless stated.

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

6 hresetn inside the commit handshake
=====================================

``hresetn`` reset the fabric side's half of the handshake
(``u_request_sync``, ``acknowledge``, ``handshake_age``) but not the
compute side's. When it came after the compute side had seen the
acknowledge, and ``clk`` stopped before the compute side dropped its
request, the fabric side saw that request as new after the release. Each
request was then answered by the acknowledge of the handshake before it,
every handshake was voided, and ``COMMIT`` read 1 again every three
``hclk`` cycles until the next ``rst_n``. With ``clk`` slower than
``hclk``, a commit taken by the restarted handshake could be lost. The
mend resets the half only while both resets are asserted, through a
library OR cell of ``hresetn`` and ``rst_sync_n``, and holds the
acknowledge from rising while ``hresetn`` is low, so a handshake runs to
its end across the reset (Mahimahi-FKF Specification, section 7).

The ``+cut`` section of the control testbench (unit testbench README,
section 1.2) runs 18 rounds of ``hresetn`` inside a handshake, twelve with
``clk`` stopped and six with it running, and eight rounds in which
``rst_n`` pulses inside ``hresetn``, where it checks that the half's
registers and the request are 0 when ``rst_sync_n`` releases the half.
On the unit before the mend, at seed 1 (each run also fails the count of
those releases, since that unit has no join):

==============================  ==========================================
Run                             Before the mend
==============================  ==========================================
``control +cut``                139 errors; rounds 0 and 1 read ``COMMIT``
                                as 1, 0, 0, 1, 0, 0, ... and rounds 5 and
                                10 lose a commit taken before the reset
``control +cut +clk_ns=6.66``   133 errors, rounds 0, 3, 5 and 10
``control +cut +clk_ns=21.75``  7 errors; rounds 12, 14 and 15 apply the
                                set from before the reset in place of a
                                ``COMMIT`` written as the third transfer
==============================  ==========================================

The mended unit passes all three runs at seeds 1 to 8, and
``scripts/unit_benches.sh`` passes all 23 runs of the 3.0 set (run unit-4).

The ECO wires the third mend in with the other two, from the same base:

=======  ===============================================  ===============  ==========================================
Run      Change                                           Setup (ns)       Worst path
=======  ===============================================  ===============  ==========================================
mend-5   The join's cone copied from the 3.0 netlist,     -1.275           Recovery, ``u_reset_sync.release_n`` to
         ``rst_sync_n``'s logic included                  (ECO timing)     ``u_control.u_request_sync.stage``
mend-6   Reset nets taken from registers of the base      +0.117           ``res_ready`` to ``u_res_port.out_data[23]``
mend-7   New scan hops padded to 0.16 ns of hold in the   +0.117           The same
         shift round
=======  ===============================================  ===============  ==========================================

In mend-5 the patch copied the five cells before ``rst_sync_n`` (mux,
AOI and inverters) from the 3.0 netlist. Placed between the reset
synchronizer and the control unit, they drew 42 slew buffers onto the
recovery path to the half, which missed by 1.275 ns. With
``--reuse-resets`` the join takes ``hresetn`` and ``rst_sync_n`` from the
reset pins of ``u_control.block_count_seen`` and ``u_control.block_count[0]``,
and the patch has 81 cells, seven of them flops, with 63 cells of the old
logic removed and 18 repair buffers. In mend-6 the routed scan hop from
``u_egress.block_done`` to ``u_sequencer.scan_counter[3]`` kept 0.146 ns of
hold at the fast corner; the shift round of mend-7 pads it with two cells,
and the worst hold is again the lane path of S20 at +0.150 ns.

``res_ready`` keeps 0.032 ns less setup than in signoff-24. The
resynthesized 3.0 netlist gives the completion's AND gate (``eco_top_1``)
as an x2 cell where it was x1, and the ECO places it 31 um further along
``res_ready``'s buffered net, whose load grows from 17.0 to 20.9 fF
(``rebuffer39394``), so the data arrives 0.024 ns later. The other 0.008
ns is in the required time, where the SDC draws the port budget from the
layout's clock arrivals; it was not split further. The repair holds every
1.0 cell and net, so it does not size that gate back.

Sign-off's run with ``--record`` on the layout of mend-7 (signoff-26)
passed every check, 31 in all, with the lock compared:

======================================  ===============  ===============
Figure                                  signoff-24       signoff-26
======================================  ===============  ===============
Setup slack                             +0.149 ns        +0.117 ns
Hold slack                              +0.150 ns        +0.150 ns
Power, typical                          57.98 mW         57.98 mW
Clock slew, typical                     113.25 ps        113.25 ps
Core registers                          2.259 to 2.488   2.260 to 2.488
Stream port registers                   2.559 to 2.670   2.551 to 2.662
``res_ready`` against the neighbor      +0.149 ns        +0.117 ns
Overflow, design (region)               5 (0)            6 (0)
Largest AHB-Lite setup arc              2.097 ns         2.103 ns
``hresetn`` setup arc                   1.731 ns         1.885 ns
Registers proved, netlist to layout     8,628            8,628
======================================  ===============  ===============

The stream port registers arrive 8 ps earlier although no clock tree cell
changed; the ECO's routes near the port branch were not examined for the
cause. The crossings check found the release of the half by
``rst_sync_n`` unlisted on the first full run; it is now listed as a
crossing taken on its reason (``signoff/fkf_3.toml``), which the control
testbench's release check backs. The RTL check now leaves one point of
``u_ingress.product_part3`` on random cycles, where signoff-24 left two.
The excerpts are ``runs/reports/*_signoff-26.txt``.
