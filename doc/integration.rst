.. ==========================================================================
.. integration.rst: notes for chip integration of fkf
.. ==========================================================================

###############################
Mahimahi-FKF Integration Notes
###############################

1 Views
=======

The block is handed over as the views in the table below. Each is written
from the final layout by ``make views-metal`` for release 1.2 (into
``build/metal/views``), by ``make views-eco`` for release 1.1 (into
``build/eco/views``) and by ``make views`` for release 1.0 (into
``build/views``), which read the layout as it stands and never rerun the
flow. The LEF, the Liberty files and the SDC files of each release are
committed under ``views/1.2``, ``views/1.1`` and ``views/1.0`` as generated
files. Sign-off holds each of them to the copy just built, so the views are
built before sign-off. The GDS, the netlist and the SPEF files are not
committed. The file names below are those of release 1.2. Section 7 lists
what changed from release 1.0 to 1.1, and section 8 what changed from 1.1
to 1.2. Releases 2.0 and 3.0 have their views in ``views/2.0`` and
``views/3.0``, written by ``make views-2`` and ``make views-3``; sections 9
and 10 list what changed in them.

==========  =================================  ===========================================
View        File                               Source
==========  =================================  ===========================================
GDS         ``fkf.gds``                        Final layout, SRAM layouts merged
LEF         ``views/1.2/fkf.lef``              Abstract of the final layout
Liberty     ``views/1.2/fkf_slow.lib``         Timing model at 1.08 V and 125 C, on the
                                               slow extraction
Liberty     ``views/1.2/fkf_fast.lib``         Timing model at 1.32 V and -40 C, on the
                                               fast extraction
Netlist     ``fkf.v``                          Final Verilog netlist
SPEF        ``fkf_slow.spef``                  Final extraction at 1.12 times its
                                               capacitance
SPEF        ``fkf_fast.spef``                  Final extraction at 0.88 times its
                                               capacitance
SDC         ``views/1.2/fkf_func.sdc``         ``func`` constraints, numbers only
SDC         ``views/1.2/fkf_shift.sdc``        ``shift`` constraints, numbers only
==========  =================================  ===========================================

The SPEF scaling is the one that sign-off applies to its slow and fast
corners. The LEF has the signal pins on the west and south edges, VDD and
VSS as the TopMetal1 straps of each net, and obstructions over the whole
outline on Metal1 to TopMetal1. It has no shape and no obstruction on
TopMetal2 or TopVia2, and ``make views`` checks this in the LEF and the GDS
together with the pin edges and the supply pins. The same check holds the
port names and directions of the LEF, both Liberty files and the netlist to
one set, and compares six arcs of each Liberty file (setup of
``win_data[0]``, hold of ``haddr[0]`` and clock-to-output of
``res_data[0]``, each rising and falling) with the block's own timing on the
same extraction, within 1% or 0.5 ps.

Each Liberty model is written in a session of its own for the ``func`` mode,
with the clock propagated through the built tree and without the SDC's
driving cells. Its clock-to-output arcs and clock tree paths carry the
tree's insertion delay without derates, so the top's own derates apply to
them as to any cell. Its setup and hold arcs already hold the block's 5%
derates. Exceptions with ``-to`` are left out of the model, so the
``scan_out`` ports keep clock-to-output arcs that are false in ``func``, and
``hresetn`` is modeled with setup and hold arcs against ``hclk``.

The SDC files are the committed constraints as read on the final layout and
written back without variables. Each port delay refers to the ``clk`` or
``hclk`` register whose arrival lies nearest the mean at both corners.

The corner of each view and what it leaves out are listed below.

==========  ==================================  ============================================
View        Corner                              Left out
==========  ==================================  ============================================
GDS         Any                                 Metal fill. The SRAM layouts are the kit's,
                                                and sign-off's design rule and LVS runs
                                                treat them as black boxes.
LEF         Any                                 Every shape but the pins, the supply straps
                                                and the obstructions, the SRAMs included
Liberty     Slow, cells and SRAM at 1.08 V and  Signal integrity, because coupling
            125 C                               capacitance counts as capacitance to ground
                                                and no crosstalk delay is computed. Power
                                                data and the ``shift`` mode. The SRAM timing
                                                is the kit's Liberty of the corner.
Liberty     Fast, cells at 1.32 V and -40 C,    As the slow model
            SRAM at 1.32 V and -55 C (the
            kit's fast SRAM corner)
Netlist     Any                                 Supply connections
SPEF        Slow and fast                       Resistance corners. The kit's extraction
                                                rules are nominal only, so the corners
                                                scale the capacitance alone.
SDC         ``func`` and ``shift``              Variables and the reference procedure. Each
                                                delay names its reference pin.
==========  ==================================  ============================================

No view is given at the typical corner. The figures of this document that
rest on the typical corner's models alone, or on the SRAMs' abstracts, are
marked as estimates. They are the power and the static drop of section 2.2.

The views and the reports of section 3 are rebuilt from the final layout as
follows. ``VIEWS_FLOW`` names another flow folder of the same layout.

.. code-block:: text

   make views-2             # every 2.0 view into build/v2/views, with the LEF check
   make views-commit-2      # 2.0 LEF, Liberty and SDC files into views/2.0
   make views-metal         # the same for 1.2, into build/metal/views and views/1.2
   make views-eco           # the same for 1.1, into build/eco/views and views/1.1
   make views               # the same for 1.0, into build/views and views/1.0
   make signoff             # 2.0 sign-off, with the reports of section 3 in build/v2/reports
   make abstract-access VIEWS_COMMITTED=views/2.0  # the abstract routed on a test die

2 Placement at the Top
======================

2.1 Outline and Pins
--------------------

The block is 2,322.24 by 1,451.52 um, with its origin at the lower-left
corner and the short edges west and east. The streams face the DMA neighbor
on the west edge, the AHB-Lite and test ports lie on the south edge and the
north and east edges have no pins. Every signal pin is a rectangle of 0.3 by
1.0 um at the outline, on Metal3 on the west edge and on Metal2 on the south
edge. Pins stand ten tracks apart, 4.20 um on the west edge and 4.80 um on
the south edge, with about 20 um between interfaces. Rounding to the track
grid leaves four gaps of 4.62 um on the west edge.

The pin map below is generated by ``scripts/pin_map.py`` from
``views/1.2/fkf.lef``, which equals that of 1.1 and 1.0. A position is the pin's centre in um from the block's
origin, up the west edge or east along the south edge. The first bit is the
bit of the bus at the start of its range. After ``make views-commit`` the
tables of this section and the next are rewritten with
``python3 scripts/pin_map.py views/1.2/fkf.lef doc/integration.rst``.

.. Pin map, generated by scripts/pin_map.py from views/1.1/fkf.lef

==============  ===  ====  ======  =====  ==================  =========
Port            Dir  Bits  Layer   Edge   Position (um)       First bit
==============  ===  ====  ======  =====  ==================  =========
``win_data``    in   64    Metal3  West   424.20 to 689.22    0
``win_last``    in   1     Metal3  West   693.42
``win_ready``   out  1     Metal3  West   697.62
``win_valid``   in   1     Metal3  West   701.82
``rst_n``       in   1     Metal3  West   721.56
``clk``         in   1     Metal3  West   726.18
``tail_data``   in   64    Metal3  West   745.92 to 1010.94   0
``tail_last``   in   1     Metal3  West   1015.14
``tail_ready``  out  1     Metal3  West   1019.34
``tail_valid``  in   1     Metal3  West   1023.54
``res_data``    out  64    Metal3  West   1042.86 to 1307.88  0
``res_last``    out  1     Metal3  West   1312.08
``res_ready``   in   1     Metal3  West   1316.28
``res_valid``   out  1     Metal3  West   1320.48
``hclk``        in   1     Metal2  South  584.64
``hresetn``     in   1     Metal2  South  589.44
``hsel``        in   1     Metal2  South  594.24
``haddr``       in   12    Metal2  South  599.04 to 651.84    11
``htrans``      in   2     Metal2  South  656.64 to 661.44    1
``hwrite``      in   1     Metal2  South  666.24
``hsize``       in   3     Metal2  South  671.04 to 680.64    2
``hburst``      in   3     Metal2  South  685.44 to 695.04    2
``hprot``       in   4     Metal2  South  699.84 to 714.24    3
``hmastlock``   in   1     Metal2  South  719.04
``hwdata``      in   32    Metal2  South  723.84 to 872.64    31
``hready``      in   1     Metal2  South  877.44
``hreadyout``   out  1     Metal2  South  882.24
``hrdata``      out  32    Metal2  South  887.04 to 1035.84   31
``hresp``       out  1     Metal2  South  1040.64
``scan_en``     in   1     Metal2  South  1060.80
``test_mode``   in   1     Metal2  South  1065.60
``scan_in``     in   8     Metal2  South  1070.40 to 1104.00  7
``scan_out``    out  8     Metal2  South  1108.80 to 1142.40  7
==============  ===  ====  ======  =====  ==================  =========

.. End of the pin map

2.2 Supply
----------

VDD and VSS are the TopMetal1 vertical straps of the block's grid, and the
chip's TopMetal2 grid must land on them. The block draws nothing on
TopMetal2. The straps are listed below, generated with the pin map.

.. Supply pins, generated by scripts/pin_map.py from views/1.1/fkf.lef

=======  =========  ======  ==========  ==========  ================  ================
Net      Layer      Straps  Width (um)  Pitch (um)  Centre x (um)     Span y (um)
=======  =========  ======  ==========  ==========  ================  ================
``VDD``  TopMetal1  23      6.00        100.00      95.16 to 2295.16  22.46 to 1429.06
``VSS``  TopMetal1  23      6.00        100.00      45.16 to 2245.16  22.05 to 1429.47
=======  =========  ======  ==========  ==========  ================  ================

.. End of the supply pins

The block's own static drop is 0.17% of the supply in sign-off run
``signoff-7`` (2.01 mV on VSS, and 1.61 mV or 0.13% on VDD), against the
specification's limit of 3% on each rail. Sign-off holds every strap at the
ideal supply over its whole length. The drop along the straps between the
landings of the chip's grid, and the drop in the chip's grid itself, add to
this figure and must fit in the remaining 2.83%.

The block takes 63.48 mW on the sustained workload in ``signoff-7``, in the
``func`` mode with ``clk`` at 7.52 ns and ``hclk`` at 10 ns. At 1.20 V this
is about 53 mA, which the chip's grid must carry to the straps.

Both figures are estimates. The power is computed at the typical corner
alone (cells and SRAMs at 1.20 V and 25 C, typical extraction), from
activity simulated without cell delays, which leaves out glitch power. The
static drop is computed with this power, and it sees the SRAMs as abstracts,
so the drop inside them is not included.

2.3 Keep-outs and Fill
----------------------

The abstract obstructs the whole outline on Metal1 to TopMetal1, so the top
places no cell and routes no signal over the block below TopMetal2.
TopVia2 and TopMetal2 are left to the chip's grid.

The abstract carries no halo. The block's rows stand 20.16 um inside the
west and east edges and 22.68 um inside the south and north edges. In the
GDS of ``route-9`` no drawn shape comes within 19.9 um of the east edge
or 22.0 um of the north edge. On the west and south edges only signal wiring
comes nearer, on Metal2 to Metal5 and, on the south edge, on TopMetal1, and
it reaches the outline at the pins. The top must leave room outside these
two edges for its routes into the pins.

``make abstract-access`` places the abstract on a test die with 20.16 um
of margin on the west and south and routes a net from the die's edge to
each of the 317 signal pins on Metal1 to TopMetal1. On the abstract of
``route-9`` every net was routed with no violation. Each wire meets its pin
on the pin's own layer at the outline, 0.05 um from the obstruction on
either side. Neither of the two routers tried (``tools/README.rst``)
counts that as a spacing error.

The block carries no metal fill, because its flow leaves out the density
fill step. Its rows are filled with plain filler cells (``sg13g2_fill_1`` and
``sg13g2_fill_2``) without decap cells. The chip's fill step must therefore
cover the block's area on the merged GDS. The density rules were not run on
the block (``signoff-7``).

3 Clocks and Resets
===================

3.1 Clocks
----------

``clk`` and ``hclk`` are asynchronous, and either may stop. They need no
fixed relation, with these limits: the rules of a compute reset, and
``STATUS.COMPUTE_RESET``'s view of it, hold while ``hclk`` runs at least 1/7
as fast as ``clk``, and ``STATUS.BLOCK_DONE`` can miss a block while
``hclk`` runs at less than 1/16 of the rate of ``clk`` (Mahimahi-FKF
Interface, sections 3.3, 4 and 5). The insertion delay of ``clk`` is at most 2.7 ns to every flop
and SRAM clock pin at the slow corner. The DMA neighbor balances its own
stream port registers to 2.7 ns, and the block's stream port registers are
built to an arrival of 2.55 to 2.7 ns, close to the neighbor's.

The clock insertion report gives the late arrivals at the slow corner,
with the block's derates, on sign-off's own extraction of the signed-off
layout. On the layout of release 1.1 (run ``eco-7``, sign-off run
``signoff-10``) it gives the figures below, measured from the ``clk`` and
``hclk`` ports, with those of release 1.0 (``route-9``, ``signoff-7``).

========================  =====  ===================  =====  ===================
Sinks                     1.0    1.0 (ns)             1.1    1.1 (ns)
========================  =====  ===================  =====  ===================
Stream port registers       399  2.602 to 2.629         399  2.604 to 2.636
Core registers            7,506  2.265 to 2.460       7,544  2.268 to 2.468
Spare flops                  --  --                      41  2.121 to 2.637
SRAM clock pins               8  1.003 to 1.115           8  1.004 to 1.115
``hclk`` registers          664  0.743 to 0.856         678  0.704 to 0.899
========================  =====  ===================  =====  ===================

The latest ``clk`` sink of 1.1, a spare flop at the tail port, arrives at
2.637 ns, 0.063 ns inside the cap, and the latest stream port register at
2.636 ns. The mean of the stream port registers is 2.615 ns (2.612 ns in
1.0), so the neighbor's port registers at 2.7 ns arrive 0.064 to 0.096 ns
after the block's, 0.085 ns on average. The ``hclk`` count holds the two
``hclk`` spare flops.

The block's SDC, and sign-off with it, counts the port budgets of section 4
from a reference register near the mean of all the block's ``clk``
registers (about 2.37 ns at the slow corner), not from the neighbor's 2.7
ns. The stream port report therefore times every stream port again against
a clock at the neighbor's arrival: 2.70 ns at the slow corner and 1.17 ns
at the fast corner, a figure that the Mahimahi-FKF Specification derives
in section 8.4 (Clock tree) from the block's own tree. The table gives its
worst slacks on release 1.1 (``signoff-10``'s extraction), in ns.

=================  =============  ============  =============  ============
Interface          Setup (slow)   Hold (slow)   Setup (fast)   Hold (fast)
=================  =============  ============  =============  ============
Window in          1.814          1.271         3.337          0.451
``win_ready``      2.062          1.521         3.452          0.525
Tail in            1.544          1.205         2.983          0.438
``tail_ready``     1.475          1.794         3.038          0.584
``res_ready``      0.375          1.166         2.259          0.435
Result out         1.988          0.309         2.968          0.068
=================  =============  ============  =============  ============

The neighbor's arrival may therefore lie from 1.534 to 3.009 ns at the slow
corner. At the fast corner it may be up to 0.068 ns later than 1.17 ns,
where the hold of ``res_data`` at the neighbor binds, and up to 0.435 ns
earlier. Release 1.0 gave 0.067 and 0.409 ns there. A neighbor whose
fast-corner tree does not scale as the block's must check its own figure
against this range.

3.2 Resets
----------

``rst_n`` must also reset the DMA neighbor's stream state, because the block
discards any partly received window or tail. ``hresetn`` must be released in
step with ``hclk``, since the block uses it without a synchronizer.

The table gives what the ports do while each reset is asserted and after its
release, as the Mahimahi-FKF Interface specifies in section 4 (Resets) and
the Mahimahi-FKF Specification in section 7 (Clocks, Resets and Modes). The
compute logic leaves reset on the second rising edge of ``clk`` after
``rst_n`` rises.

===========  ==================  ================================  ================================
Reset        Ports               While asserted                    After release
===========  ==================  ================================  ================================
``rst_n``    ``win_ready``,      Low. A partly received window or  Low until the compute logic has
             ``tail_ready``      tail is discarded.                left reset. A beat is taken only
                                                                   while its ready is high.
``rst_n``    ``res_valid``       Low. A block in flight is         Low until the first result
                                 discarded.
``rst_n``    AHB-Lite            Served as usual.                  A pending commit is taken.
                                 ``STATUS.COMPUTE_RESET`` reads    ``BLOCK_COUNT``,
                                 1, and a ``COMMIT`` write stays   ``SAT_COUNT``,
                                 pending.                          ``NOTCH_POWERn`` and
                                                                   ``NOTCH_ACTIVE`` read their
                                                                   reset values within 32 ``hclk``
                                                                   cycles.
``hresetn``  AHB-Lite            ``hreadyout`` high, ``hresp``     The first transfer, in the first
                                 OKAY. Every register, a pending   ``hclk`` cycle, is served
                                 commit included, is held at its   normally. The next handshake
                                 reset value, so no transfer       starts. ``STATUS.COMPUTE_RESET``
                                 takes effect. A running           reads 1 until the compute domain
                                 handshake goes on to its end,     reports.
                                 and no new one starts.
``hresetn``  Streams             Served as usual, on the           Served as usual
                                 configuration last taken
===========  ==================  ================================  ================================

4 Port Budgets
==============

The port budgets below are those of the block's SDC files, which hold the
specification's limits. Each stream's budget applies to every port of that
stream in both directions. In ``func`` the budgets are against ``clk`` at
7.52 ns and ``hclk`` at 10.0 ns. In ``shift`` both clocks run at 25 MHz
(40 ns) and every port has 10.0 ns. Delays are in ns. Every input is driven
by an ``sg13g2_buf_4`` (an ``sg13g2_buf_8`` on ``clk`` and ``hclk``), and
every output drives 15 fF.

=======  ======================================  ========  ======  ======  =======  =======
Mode     Ports                                   Clock     In max  In min  Out max  Out min
=======  ======================================  ========  ======  ======  =======  =======
func     Window (``win_*``)                      ``clk``   3.0     0.0     3.0      0.0
func     Tail (``tail_*``)                       ``clk``   3.4     0.0     3.4      0.0
func     Result (``res_*``)                      ``clk``   3.8     0.0     3.8      0.0
func     AHB-Lite (``h*``), ``hresetn``          ``hclk``  4.0     0.0     5.0      0.0
         included
shift    Streams and ``rst_n``                   ``clk``   10.0    0.0     10.0     0.0
shift    ``scan_in[6:0]``, ``scan_out[6:0]``     ``clk``   10.0    0.0     10.0     0.0
shift    AHB-Lite (``h*``)                       ``hclk``  10.0    0.0     10.0     0.0
shift    ``scan_in[7]``, ``scan_out[7]``         ``hclk``  10.0    0.0     10.0     0.0
=======  ======================================  ========  ======  ======  =======  =======

In ``func``, ``rst_n`` has no input delay. It is asserted asynchronously and
released through the reset synchronizer, and only the block's own wires from
the port are bounded, to one ``clk`` period. The ``scan_in`` and
``scan_out`` ports are false paths there, and ``scan_en`` and ``test_mode``
are held at 0 by case analysis. In ``shift`` they are held at 1, and
``rst_n`` is timed as an input with recovery and removal, because
``test_mode`` bypasses the synchronizer.

The SDC counts every delay from the clock arrival at one register of the
block, the one whose arrival lies nearest the mean over all the block's
registers of that clock at both corners. The view SDCs of 1.1 name
``u_sequencer.u_store_path.stored_word[18]`` for ``clk`` and
``u_control.held_notch_k[17]`` for ``hclk`` (``held_notch_k[12]`` in
1.0). The DMA neighbor balances its port registers to 2.7 ns, and section
3.1 gives the stream ports' slack against that figure.

5 Streams
=========

The DMA neighbor may send windows and tails from one queue. The tail of
block *n* may be queued behind windows *n* + 1 and *n* + 2, not behind a
later one, because window *n* + 3 waits for the buffer that block *n* + 1
frees after block *n* has completed (Mahimahi-FKF Interface, section 2.3).

6 Test
======

Scan has eight chains, seven on ``clk`` and one on ``hclk``, shifted at
25 MHz with ``scan_en`` and ``test_mode`` at 1. No chain crosses a clock
domain, so no lockup latch is needed. The chains are listed below. Their
lengths are those that the ECO's scan stage recorded for release 1.1, at
which the scan shift simulation of the final ECO netlist shifts every chain
(``make eco-scan-shift``), with those of ``route-9`` for release 1.0. The
1.1 chains add up to 8,619 flops, the 8,569 of 1.0 and the 50 new
registers. Release 1.2 splices its two used spare flops into the ``hclk``
chain, which then holds 678 flops (``make metal-scan-shift``), and leaves
the other chains as in 1.1. The unused spare flops are on no chain.

=====  ===============  ================  ========  =====  =====  =====
Chain  Input            Output            Clock     1.0    1.1    1.2
=====  ===============  ================  ========  =====  =====  =====
0      ``scan_in[0]``   ``scan_out[0]``   ``clk``   1,129  1,147  1,147
1      ``scan_in[1]``   ``scan_out[1]``   ``clk``   1,129  1,134  1,134
2      ``scan_in[2]``   ``scan_out[2]``   ``clk``   1,129  1,133  1,133
3      ``scan_in[3]``   ``scan_out[3]``   ``clk``   1,130  1,140  1,140
4      ``scan_in[4]``   ``scan_out[4]``   ``clk``   1,129  1,129  1,129
5      ``scan_in[5]``   ``scan_out[5]``   ``clk``   1,129  1,129  1,129
6      ``scan_in[6]``   ``scan_out[6]``   ``clk``   1,130  1,131  1,131
7      ``scan_in[7]``   ``scan_out[7]``   ``hclk``    664    676    678
=====  ===============  ================  ========  =====  =====  =====

The two test ports act as the table gives.

=============  ==================================================  ========================
Port           At 1, in ``shift``                                  At 0, in ``func``
=============  ==================================================  ========================
``scan_en``    Every flop takes its scan input, and every clock    Held by case analysis
               gate passes the clock through its test enable.
``test_mode``  Every SRAM enable is held off, so shifted data      Held by case analysis
               never reaches the arrays. The reset synchronizer
               is bypassed, so ``rst_n`` drives the compute
               reset directly.
=============  ==================================================  ========================

``rst_n`` and ``hresetn`` must stay high while the chains shift, because
both then reach the flops' resets directly. Only shift is constrained. A
capture cycle, with ``scan_en`` at 0 and ``test_mode`` at 1, has no
constraints of its own.

7 Changes in Release 1.1
========================

Release 1.1 was made by an ECO on the routed layout of release 1.0, so the
abstract and the placement of every 1.0 cell are those of 1.0. What an
integrator of 1.0 must take up is listed first, and what stays is listed
after it.

7.1 What changed
----------------

The register ``SAT_COUNT`` (0x064, read-only) counts the saturated output
samples of the last completed block, and ``ID`` reads 0x464B_0002. Offset
0x064 answered ERROR in 1.0 (Mahimahi-FKF Interface, sections 3.2 and
3.5). The ECO added 1,131 cells of logic and 657 spare cells and removed
276 cells, and the scan chains hold 50 more flops (section 6).

The timing models changed where the new logic is. ``make views-compare-eco``
compares every table of the 1.1 models with those of 1.0. The table below
gives, for the ports whose arcs moved by more than 10 ps, the largest
setup or hold requirement, or the latest clock-to-output delay, over the
bits of each port group at the tables' first entry (least slew and load),
in ns.

==============  ===========  ===========  ===========  ===========  ===========
Port group      Arc          Slow, 1.0    Slow, 1.1    Fast, 1.0    Fast, 1.1
==============  ===========  ===========  ===========  ===========  ===========
``haddr``       setup        3.179        4.646        1.115        1.633
``haddr``       hold         0.111        -0.162       0.053        -0.042
``hsize``       setup        1.843        3.897        0.673        1.295
``hwdata``      setup        2.845        3.832        0.914        1.297
``hsel``        setup        2.847        3.538        0.972        1.213
``hready``      setup        2.851        3.509        0.979        1.212
``htrans``      setup        2.782        3.431        0.951        1.178
``hwrite``      setup        2.510        2.657        0.846        0.909
``hresetn``     setup        2.341        2.474        0.887        0.942
``hreadyout``   clock to Q   1.890        2.048        0.730        0.784
``hresp``       clock to Q   1.810        1.967        0.693        0.748
==============  ===========  ===========  ===========  ===========  ===========

The AHB-Lite inputs now need up to 4.646 ns of setup at the slow corner
(``haddr[3]``), where 1.0 needed 3.179 ns. With the input budget of 4.0 ns
and 0.30 ns of ``hclk`` uncertainty, 5.7 ns is allowed, so a top that meets
the budget still meets these arcs. The copied address decode and read
multiplexer of the new register map lie further from the ports than the
cells they replaced. Hold on the AHB-Lite inputs eased, and the outputs
``hreadyout`` and ``hresp`` come 0.16 ns later at the slow corner. The
stream ports moved by 0.09 ns at most (``tail_valid`` setup), and
``res_data`` clock-to-output by 9 ps. The clock tree arcs of ``clk`` moved
by 6 ps and those of ``hclk`` by 36 ps, from the new flops, the spare flops
and one new ``hclk`` leaf buffer.

The view SDCs count the ``hclk`` port delays from
``u_control.held_notch_k[17]`` in place of ``held_notch_k[12]``, since the
new ``hclk`` registers moved the mean arrival of the ``hclk`` registers.
The ``clk`` reference, ``u_sequencer.u_store_path.stored_word[18]``, is
unchanged. The delays are those of 1.0.

The standard-cell area grew from 1,126,290 to 1,144,810 um2, and the power
of the workload from 63.48 to 64.08 mW. The static drop stays at 0.17% of
VSS. Spare cells stand in ten clusters for later metal-only fixes
(Mahimahi-FKF Specification, section 8.7).

7.2 What stays
--------------

The LEF of 1.1 is equal to that of 1.0 byte for byte: outline, pins and
their shapes, supply straps and obstructions (the views check compares
them shape for shape, and sign-off's frozen check the ports, pins, pin
order and outline against the 1.0 layout). The supply pins, keep-outs, fill
and port budgets of section 2 to 4 are those of 1.0. No 1.0 cell moved or
changed size, and the clock tree of 1.0 stands, with new sinks on leaves
that had room.

8 Changes in Release 1.2
========================

Release 1.2 was made in the metal and via layers of the routed 1.1 layout,
from spare cells that release 1.1 placed. No cell was added, removed, moved
or resized, so the base-layer masks of 1.1 serve for 1.2.

8.1 What changed
----------------

``STATUS`` bit 6, ``BLOCK_DONE`` (W1C), is set when a status report steps
``BLOCK_COUNT``, and ``ID`` reads 0x464B_0003 (Mahimahi-FKF Interface,
sections 3.2 to 4). Bit 6 of ``STATUS`` read 0 in 1.1. The change takes 14
spare cells of the control cluster, and its two flops join the ``hclk``
scan chain (section 6).

The masks that changed are those that ``make metal-masks`` lists on the
1.1 and 1.2 GDS of run ``metal-2``: Metal1 to Metal5 and Via1 to Via4,
nine masks in all. Metal1 changed only through the landing pads of new
Via1 cuts. The nets that gained pins kept their wires, but several of
them, and the new nets, run over 100 um and up to Metal5 between the spare
cluster and the read multiplexer.

The timing models changed where the new wires load the AHB-Lite inputs.
The table gives, as in section 7, the largest setup or hold requirement
over the bits of each port group at the tables' first entry, in ns, for
the groups that moved by more than 10 ps (``make views-compare-metal``).

==============  ===========  ===========  ===========  ===========  ===========
Port group      Arc          Slow, 1.1    Slow, 1.2    Fast, 1.1    Fast, 1.2
==============  ===========  ===========  ===========  ===========  ===========
``haddr``       setup        4.646        4.735        1.633        1.690
``haddr``       hold         -0.162       -0.201       -0.042       -0.054
``hsel``        setup        3.538        3.556        1.213        1.214
``hready``      setup        3.509        3.527        1.212        1.213
``htrans``      setup        3.431        3.448        1.178        1.179
``hwrite``      setup        2.657        2.674        0.909        0.910
==============  ===========  ===========  ===========  ===========  ===========

``hwdata[6]`` now also feeds the clear of ``BLOCK_DONE``, and its setup
rose by 0.40 ns to 3.02 ns at the slow corner, below the 3.83 ns of the
slowest ``hwdata`` bit. The AHB-Lite inputs still need at most 4.735 ns
(``haddr[4]``), inside the 5.7 ns that the input budget leaves. The view
SDCs are those of 1.1, and the stream ports and ``clk`` arcs did not move.

8.2 What stays
--------------

The LEF of 1.2 equals that of 1.1 byte for byte, and with it the outline,
pins, supply straps and obstructions. Every cell keeps its place and size,
the clock tree keeps its cells and sinks (the two used flops were already
on ``hclk`` leaves), and the masks of the base layers, TopVia1 and
TopMetal1 are those of 1.1. Supply, keep-outs, fill and port budgets are
those of 1.0.

9 Changes in Release 2.0
========================

Release 2.0 has the function, outline and pins of release 1.2, on a new
layout of a new netlist: every mask is new. Its views are in
``views/2.0``, from the layout of run v2-10.

9.1 Power
---------

The table gives sign-off's power on the sustained workload at the typical
corner (1.20 V, 25 C) and the supply current that it draws.

=========  ============  ==============  ==========
Release    Power (mW)    Current (mA)    Run
=========  ============  ==============  ==========
1.2        64.08         53.4            signoff-13
2.0        51.95         43.3            signoff-18
=========  ============  ==============  ==========

The static drop stays far inside the 3% limit on each rail (0.16% on
VSS and 0.11% on VDD, signoff-18). The supply pins and straps are those of
1.2.

9.2 What changed
----------------

The LEF equals 1.2's in size, pins, pin shapes, supply pins and
obstructions; only the antenna figures of the pins differ, because the
wires inside the block are new (``make views-compare-2`` lists them by
kind). The timing models moved throughout. The AHB-Lite inputs need far
less setup, because the control unit and its read multiplexer are placed
again beside their pins: the largest setup over the bits of each group at
the tables' first entry, at the slow corner, in ns:

==============  ===========  ===========
Port group      Setup, 1.2   Setup, 2.0
==============  ===========  ===========
``haddr``       4.735        2.980
``hsize``       3.902        2.094
``hwdata``      3.833        2.439
``hsel``        3.556        1.924
``hready``      3.527        1.888
``htrans``      3.448        1.940
``hwrite``      2.674        1.410
``win_data``    -0.293       0.326
``tail_data``   -0.435       0.445
==============  ===========  ===========

The largest, ``haddr[3]`` at 2.980 ns, lies 0.020 ns inside the 3.0 ns
that the requirements allow; inside the block the worst path from an
AHB-Lite input to the ``hrdata`` register meets with +1.86 ns at the slow
corner (signoff-18's extraction). The stream data inputs need up to 0.9 ns
more setup, because they now also feed the skid entries' clock gate
compares; both stay inside the 3.0 and 3.4 ns input delays. ``hresetn`` gains a falling setup and hold arc
against ``hclk``, because it now also opens the clock gates of the
registers that it resets.

9.3 Spare cells
---------------

The spare cells are new and placed with the logic: 728 in twelve unit
clusters, with four ``hclk`` flops in the control cluster (Mahimahi-FKF
Specification, section 11.3). Their names follow ``spare_CLUSTER_KIND_N``
as in 1.1, and the spare flops stay out of the scan chains. The chains keep
their ports; chains 0 to 6 hold 1,134 or 1,135 flops and chain 7
(``hclk``) 678.

10 Changes in Release 3.0
=========================

Release 3.0 is the 150 MHz speed grade of release 2.0: the function,
outline and pins of 2.0, with ``clk`` at 6.66 ns, on a new layout of a new
netlist, so every mask is new, and three mends of the RTL that section 10.6
gives, wired into the layout of run v3-23 by functional ECO. Its views are
in ``views/3.0``, from the mended layout (run signoff-26), and ``make
views-3`` writes them into ``build/v3/views``. ``ID`` stays 0x464B_0003.

10.1 What chip integration changes
----------------------------------

- ``clk`` runs at 6.66 ns (150 MHz); ``hclk`` stays at 10.0 ns, and scan
  shift at 25 MHz on both clocks.
- The crossings between ``clk`` and ``hclk`` are bounded by one ``clk``
  period, now 6.66 ns in both directions, with no hold relation; the
  ``rst_n`` wires are bounded by 6.66 ns as well.
- The port budgets of section 4 hold in ns. In the block's SDC the stream
  inputs' ``-max`` is raised by the DMA neighbor's offset from the
  reference register's late arrival, and the stream outputs' ``-min``
  lowered by its offset from the early arrival (Mahimahi-FKF
  Specification, section 12.1). In ``views/3.0/fkf_func.sdc``, written with
  both corners loaded, ``res_ready`` has a ``-max`` of 4.161 ns for 3.8 ns
  and ``res_data[0]`` a ``-min`` of -0.298 ns, both from
  ``u_work_memory.u_wm0.read_data[30]``. A top that times the
  stream ports against the neighbor's own registers, as the flat top
  does, uses the budgets of section 4 from the neighbor's clock.
- The neighbor's contract is unchanged: its port registers at 2.70 ns at
  the slow corner and 1.17 ns at the fast corner. Section 10.3 gives the
  slack on either side.
- The timing models moved throughout (section 10.4); a top must read
  ``views/3.0`` and time its AHB-Lite paths with the new setup arcs.

10.2 Power
----------

The table gives sign-off's power on the sustained workload at the typical
corner (1.20 V, 25 C) and the supply current that it draws, at the period
of each release.

=========  ===========  ============  ==============  ==========
Release    ``clk``      Power (mW)    Current (mA)    Run
=========  ===========  ============  ==============  ==========
2.0        7.52 ns      51.95         43.3            signoff-18
3.0        6.66 ns      57.98         48.3            signoff-26
=========  ===========  ============  ==============  ==========

At 150 MHz the workload draws 11.6% more than 2.0 at 133 MHz, where the
frequency alone gives 12.9%. The static drop stays far inside the 3% limit
on each rail (0.14% on VDD and on VSS, signoff-26). The supply pins and
straps are those of 2.0.

10.3 Clocks and stream ports
----------------------------

``make report-clock`` on sign-off's extraction of the 3.0 layout
(signoff-26), at the slow corner, in ns:

========================  =====  ===================
Sinks                     3.0    Arrival
========================  =====  ===================
Stream port registers       399  2.551 to 2.662
Core registers            7,549  2.260 to 2.488
Spare flops, core           102  2.282 to 2.414
Spare flops, ports            6  2.578 to 2.663
SRAM clock pins               8  1.031 to 1.121
``hclk`` registers          684  0.596 to 0.718
========================  =====  ===================

The stream port report (``make report-ports``, excerpt
``runs/reports/stream_ports_signoff-26.txt``) times every stream port
against a clock at the neighbor's arrival, 2.70 ns at the slow corner and
1.17 ns at the fast corner. Its worst slacks, in ns:

=================  =============  ============  =============  ============
Interface          Setup (slow)   Hold (slow)   Setup (fast)   Hold (fast)
=================  =============  ============  =============  ============
Window in          0.554          1.243         2.315          0.450
``win_ready``      2.009          0.883         2.871          0.312
Tail in            0.285          1.211         1.960          0.449
``tail_ready``     1.623          0.950         2.489          0.325
``res_ready``      0.117          1.250         1.622          0.481
Result out         0.954          0.713         2.007          0.216
=================  =============  ============  =============  ============

The neighbor's arrival may therefore lie from 1.746 to 2.817 ns at the
slow corner, and from 0.721 to 1.386 ns at the fast corner.

10.4 What changed in the views
------------------------------

The LEF equals 2.0's in size, pins, pin shapes, supply pins and
obstructions; only the antenna figures of the pins differ, on up to 306
pins, because the wires inside the block are new (``make
views-compare-3`` lists them by kind). The timing models moved
throughout. The largest setup arc over the bits of each input group, at
the slow corner and the tables' first entry, in ns:

==============  ===========  ===========
Port group      Setup, 2.0   Setup, 3.0
==============  ===========  ===========
``haddr``       2.980        2.103
``hresetn``     2.312        1.885
``hwdata``      2.439        2.010
``hsize``       2.094        1.818
``hsel``        1.924        1.163
``hready``      1.888        1.260
``htrans``      1.940        1.174
``hwrite``      1.410        0.810
``win_data``    0.326        0.219
``tail_data``   0.445        0.093
``res_ready``   0.479        -0.273
==============  ===========  ===========

Every AHB-Lite input's setup arc is at most 2.103 ns (``haddr[5]``), inside
the 2.8 ns that release 3.0 asks, since the constraints give the flow each
input's budget (Mahimahi-FKF Specification, section 12.1). ``hresetn``
also enters the next state of the handshake's acknowledge since the third
mend, which lengthens its arc. ``make views-compare-3`` prints the 3.0
column from the slow model.

10.5 Spare cells
----------------

The spare cells are new and placed with the logic, in 2.0's plan: 728 in
twelve unit clusters, with four ``hclk`` flops in the control cluster
(Mahimahi-FKF Specification, section 12.4). Their names follow ``spare_CLUSTER_KIND_N``
as in 2.0, and the spare flops stay out of the scan chains. The mends took
no spare cell.

10.6 The mends
--------------

Three behaviors at the ports differ from 2.0 (Mahimahi-FKF Interface,
sections 3.3 to 4):

- ``BLOCK_COUNT``, ``SAT_COUNT``, ``NOTCH_POWERn``, ``NOTCH_ACTIVE`` and
  ``STATUS.BLOCK_DONE`` move once the last result beat is taken at
  ``res_valid`` and ``res_ready``, not when it enters the block's result
  port buffer. A DMA that holds ``res_ready`` low before the last beat
  therefore holds the report back. With streams that never stall the
  block period is unchanged.
- After a pulse of ``rst_n`` of any width, a commit taken before the pulse
  is discarded and one still pending is taken after the release, and a
  commit written after the release always reaches the compute domain.
  ``STATUS.COMPUTE_RESET`` reads 0 once the compute domain has run 16 ``clk``
  cycles after the release, and its first handshake starts on the next
  edge. This holds while ``hclk`` runs at
  least 1/7 as fast as ``clk``.
- A pulse of ``hresetn`` of any width inside a commit handshake leaves the
  two domains in step, with ``clk`` at any rate or stopped. The handshake
  runs to its end, a commit that it has taken is applied, and a ``COMMIT``
  write after the release is never lost.

The mends add 81 cells (seven flops, spliced into chains 2, 6 and 7) and
20 repair cells to the v3-23 layout, inside the units that they change,
and take out 63 cells of the old logic (``runs/mends.rst``).
