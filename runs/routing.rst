.. ==========================================================================
.. routing.rst: global route capacity, detailed route and the ECO
.. ==========================================================================

#######
Routing
#######

Routing ran on the tree of the clock tree record (``make final``), up to
TopMetal1, with eight threads. Before global routing an sg13g2_antennanp is
placed beside every SRAM input and beside every gate input that an SRAM
output drives (2,760 diodes), because the SRAM abstract carries no antenna
values.

1 Global route capacity
=======================

The layer adjustments are set just before global routing, so that the
placement stays as it was. Each setting was judged at global route, on the
first tree, before a detailed route was spent on it. The table gives the
overflow and the timing that the stage reports.

==================================  ============  ==========  ==========
Adjustment (Metal2, Metal3, above)  Overflow      Setup WNS   Hold WNS
==================================  ============  ==========  ==========
0.65, 0.50, 0.15                    33,368        not read    not read
0.30, 0.20, 0.10                    4,478         not read    not read
0.20, 0.15, 0.05                    2,322         +0.49 ns    +0.10 ns
==================================  ============  ==========  ==========

On the final tree the chosen setting left 2,731 tracks of overflow, in
single gcells on Metal4 and TopMetal1 (at most five tracks over on any
edge), with +0.10 ns of setup and +0.10 ns of hold. The detailed router
cleared it: its violations fell from 12,020 in the first pass to none by
the sixth, in about 20 s. Antenna repair after the route found 460
violations, added two diodes and left none.

.. code-block:: text

   Metal4          640755        262782           41.01%             0 /  1 / 1088
   TopMetal1        57303         24427           42.63%             0 /  1 / 739
   Total          2793608       1045216           37.41%             4 /  5 / 2731
   [INFO DRT-0199]   Number of violations = 0.

The overflow inside the register file and lane region was not measured
separately.

2 ECO
=====

The first ECO read its extraction into nothing: ``extract_parasitics``
does not hand its result to the timer, so the ECO repaired hold against
estimated wires, spent 1,514 buffers, and the final report then read
-0.51 ns of setup and 19 slew misses. Sign-off read that layout at
-1.22 ns, on a net from the store path into the wrapper of ``u_wm1`` that
an a22oi_1 drove through 244 fF at a slew of 3.1 ns, with 32 slew and 36
capacitance misses.

The ECO now writes the extracted wires to SPEF and reads them back, and
aims 0.10 ns of setup and 15% of slew and capacitance past the flow's
nominal extraction, because sign-off extracts the slow corner with maximum
RC. The table gives the figures of the flow's own extraction at the slow
corner for the final layout.

==========================  ==============  ==============
Figure                      Before the ECO  After the ECO
==========================  ==============  ==============
Setup WNS                   -0.13 ns        +0.10 ns
Setup TNS                   -0.46 ns        0
Hold WNS                    +0.10 ns        +0.13 ns
Slew misses                 2               0
Cells added                                 7 buffers, 194 hold buffers
Router violations           0               0
==========================  ==============  ==============

The final report reads +0.099 ns of setup and +0.134 ns of hold, with
1,878,710 um2 of cells and macros (1,133,270 um2 of cells). It also lists
512 capacitance misses, one on every SRAM read data pin: the SRAM's Liberty
gives ``max_capacitance`` as 6.4e-14 in a library whose unit is the
picofarad. Sign-off does not list these pins. Setup is 0.10 ns over the
flow's nominal extraction only, and the sign-off record gives the slack at
sign-off's own corners.

3 Final layout
==============

With the clock tree of commit 19f0673 (run ``route-4``), global routing
left 2,882 tracks of overflow, again in single gcells (at most five tracks
over on any edge), most on Metal4 (1,133) and TopMetal1 (845). The ECO
started from -0.904 ns of setup, +0.099 ns of hold and four slew misses at
the flow's extraction, inserted 48 buffers on long nets, 1,608 buffers in
setup repair and 251 hold buffers, and ended at +0.02 ns of setup and
+0.13 ns of hold with no router violation. The final report gives
1,899,100 um2 of cells and macros, 1,153,656 um2 of them standard cells.

``make regfile-final`` reads the register file report on the final
database, with the region taken from the placed stage, because the clock
tree stage removes the unit regions. It fails on the overflow:

.. code-block:: text

   Region regfile_lane (from build/flow/placed.def): (615.94 421.58) (1509.60 1127.24) um
   Cells of u_regfile* and u_lane*: 23448, placed in (610.08 419.58) (1512.96 1130.22) um, 31 outside the region
   Global routing overflow: 2882 in the design, 1946 in the region (1565 of 2410 markers)
   REGFILE FAIL: overflow of 1946 inside region regfile_lane
   Paths                                  Starts   Ends  Setup(s)   Hold(s)  Setup(f)   Hold(f)
   Read, entries to lane operands           2048     87     2.690     0.872     5.728     0.317
   Read, entries to store and mask          2048    739     1.775     1.317     5.433     0.435
   Write-back, lane and load to entries      747   2048     0.155     1.115     4.629     0.399

Two thirds of the global route's overflow lies in the register file and
lane region, whose tightest gcell, at (1555, 475) um on the region's east
edge against the SRAM column, asks for 138% of what detailed routing can
fill. The detailed router cleared it, and sign-off's routing and design
rule checks pass, but detailed routing started with overflow, against the
flow's rule. The overflow in the region is open. Thirty-one cells of the two
units stand up to 6 um outside the region once the tree and the ECO have
legalized them; they were not listed by name.
The slacks are read on the final extraction at 1.12 and 0.88 times its
capacitance.
