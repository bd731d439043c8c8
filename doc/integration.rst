.. ==========================================================================
.. integration.rst: notes for chip integration of fkf
.. ==========================================================================

###############################
Mahimahi-FKF Integration Notes
###############################

1 Views
=======

The block is handed over as the views in the table below. Each is written
from the final layout into ``build/views`` by ``make views``, which reads the
layout as it stands and never reruns the flow. The LEF, the Liberty files
and the SDC files are committed under ``views/`` as generated files.
Sign-off holds each of them to its copy in ``build/views``, so ``make views``
must run before sign-off. The GDS, the netlist and the SPEF files are not
committed.

==========  =================================  ===========================================
View        File                               Source
==========  =================================  ===========================================
GDS         ``fkf.gds``                        Final layout, SRAM layouts merged
LEF         ``views/fkf.lef``                  Abstract of the final layout
Liberty     ``views/fkf_slow.lib``             Timing model at 1.08 V and 125 C, on the
                                               slow extraction
Liberty     ``views/fkf_fast.lib``             Timing model at 1.32 V and -40 C, on the
                                               fast extraction
Netlist     ``fkf.v``                          Final Verilog netlist
SPEF        ``fkf_slow.spef``                  Final extraction at 1.12 times its
                                               capacitance
SPEF        ``fkf_fast.spef``                  Final extraction at 0.88 times its
                                               capacitance
SDC         ``views/fkf_func.sdc``             ``func`` constraints, numbers only
SDC         ``views/fkf_shift.sdc``            ``shift`` constraints, numbers only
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

   make views          # every view into build/views, with the LEF check
   make views-commit   # LEF, Liberty and SDC files into views/
   make reports        # clock, register file, stream port and setup path reports into build/reports
   make abstract-access  # the abstract routed on a test die, one net to each signal pin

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
``views/fkf.lef``. A position is the pin's centre in um from the block's
origin, up the west edge or east along the south edge. The first bit is the
bit of the bus at the start of its range. After ``make views-commit`` the
tables of this section and the next are rewritten with
``python3 scripts/pin_map.py views/fkf.lef doc/integration.rst``.

.. Pin map, generated by scripts/pin_map.py from views/1.0/fkf.lef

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

.. Supply pins, generated by scripts/pin_map.py from views/1.0/fkf.lef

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

``clk`` and ``hclk`` are asynchronous, and the block needs no relation
between them. The insertion delay of ``clk`` is at most 2.7 ns to every flop
and SRAM clock pin at the slow corner. The DMA neighbor balances its own
stream port registers to 2.7 ns, and the block's stream port registers are
built to an arrival of 2.55 to 2.7 ns, close to the neighbor's.

The clock insertion report of ``make reports`` gives the late arrivals at
the slow corner, with the block's derates, on sign-off's own extraction of
the signed-off layout. On the layout of run ``route-9`` (sign-off run
``signoff-7``) it gives the figures below, measured from the ``clk`` and
``hclk`` ports.

========================  =====  ========  ========  =========
Sinks                     Count  Min (ns)  Max (ns)  Mean (ns)
========================  =====  ========  ========  =========
Stream port registers       399     2.602     2.629      2.612
Core registers            7,506     2.265     2.460      2.363
SRAM clock pins               8     1.003     1.115      1.018
``hclk`` registers          664     0.743     0.856      0.819
========================  =====  ========  ========  =========

The latest ``clk`` sink, a stream port register, arrives at 2.629 ns, 0.071
ns inside the cap. The neighbor's port registers at 2.7 ns arrive 0.071 to
0.098 ns after the block's, 0.088 ns on average.

The block's SDC, and sign-off with it, counts the port budgets of section 4
from a reference register near the mean of all the block's ``clk``
registers (about 2.37 ns at the slow corner on ``route-9``), not from the
neighbor's 2.7 ns. The stream port report of ``make reports`` therefore
times every stream port again against a clock at the neighbor's arrival:
2.70 ns at the slow corner and 1.17 ns at the fast corner, a figure that
the Mahimahi-FKF Specification derives in section 8.4 (Clock tree) from the
block's own tree. The table gives its worst slacks on ``route-9``
(``signoff-7``'s extraction), in ns.

=================  =============  ============  =============  ============
Interface          Setup (slow)   Hold (slow)   Setup (fast)   Hold (fast)
=================  =============  ============  =============  ============
Window in          1.812          1.273         3.336          0.452
``win_ready``      2.076          1.508         3.457          0.521
Tail in            1.545          1.205         2.984          0.438
``tail_ready``     1.488          1.782         3.042          0.581
``res_ready``      0.393          1.159         2.265          0.433
Result out         1.998          0.307         2.972          0.067
=================  =============  ============  =============  ============

The neighbor's arrival may therefore lie from 1.541 to 3.007 ns at the slow
corner. At the fast corner it may be up to 0.067 ns later than 1.17 ns,
where the hold of ``res_data`` at the neighbor binds, and up to 0.409 ns
earlier. A neighbor whose fast-corner tree does not scale as the block's
must check its own figure against this range.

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
                                 1, and a ``COMMIT`` write stays   ``NOTCH_POWERn`` and
                                 pending.                          ``NOTCH_ACTIVE`` read their
                                                                   reset values within 32 ``hclk``
                                                                   cycles.
``hresetn``  AHB-Lite            ``hreadyout`` high, ``hresp``     The first transfer, in the first
                                 OKAY. Every register, a pending   ``hclk`` cycle, is served
                                 commit included, is held at its   normally.
                                 reset value, so no transfer       ``STATUS.COMPUTE_RESET`` reads 1
                                 takes effect.                     until the compute domain
                                                                   reports.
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
registers of that clock at both corners. On ``route-9`` the view SDCs name
``u_sequencer.u_store_path.stored_word[18]`` for ``clk`` and
``u_control.held_notch_k[12]`` for ``hclk``. The DMA neighbor balances its
port registers to 2.7 ns, and section 3.1 gives the stream ports' slack
against that figure.

5 Streams
=========

The DMA neighbor must serve the tail stream independently of the window
stream. A tail queued behind a window that waits for a free window buffer
deadlocks the pair, because the block frees the buffer only after its forward
time pass and needs its tail to finish the block.

6 Test
======

Scan has eight chains, seven on ``clk`` and one on ``hclk``, shifted at
25 MHz with ``scan_en`` and ``test_mode`` at 1. No chain crosses a clock
domain, so no lockup latch is needed. The chains are listed below. Their
lengths are those that the chain step recorded for ``route-9``, at which
the scan shift simulation of its final netlist shifts every chain, and they
add up to the 8,569 registers that ``signoff-7`` counts.

=====  ===============  ================  ========  =====
Chain  Input            Output            Clock     Flops
=====  ===============  ================  ========  =====
0      ``scan_in[0]``   ``scan_out[0]``   ``clk``   1,129
1      ``scan_in[1]``   ``scan_out[1]``   ``clk``   1,129
2      ``scan_in[2]``   ``scan_out[2]``   ``clk``   1,129
3      ``scan_in[3]``   ``scan_out[3]``   ``clk``   1,130
4      ``scan_in[4]``   ``scan_out[4]``   ``clk``   1,129
5      ``scan_in[5]``   ``scan_out[5]``   ``clk``   1,129
6      ``scan_in[6]``   ``scan_out[6]``   ``clk``   1,130
7      ``scan_in[7]``   ``scan_out[7]``   ``hclk``    664
=====  ===============  ================  ========  =====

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
