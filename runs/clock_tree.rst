.. ==========================================================================
.. clock_tree.rst: clk tree and its three arrival groups
.. ==========================================================================

##########
Clock tree
##########

The clock tree runs as its own stage (``make cts``) on the repaired
placement of commit 47200f5, at the slow corner with the 5% derates of the
functional SDC. ``flow/cts.tcl`` builds a trunk of three sg13g2_buf_16 from
the ``clk`` pin to the centre of the logic, an SRAM group and a core group at
the hub, a port group below the core group, one branch per unit region and
per stream port, and one buffer beside every SRAM clock pin. The tree
builder then fills in the leaves under each branch in clusters of eight.
Arrivals below are late rising arrivals on placement wires.

1 Failed trees
==============

The first trees failed the 2.7 ns cap by far. With each clock gate's net
built as a tree of its own, the gated trees were not balanced against their
branches, and a register-file entry's gate (sg13g2_slgcp_1, the only gate
with a test enable) drove its 32 registers across the region through 1.0 to
1.4 ns of wire and inverters. The stock tree on the whole clock did no
better, because it delayed the SRAM read-data registers by up to 1.3 ns to
help the read path:

.. code-block:: text

   u_mask.u_gate_write.u_cell/GCLK (sg13g2_slgcp_1)   0.617   2.755
   clkbuf_leaf_9_u_mask__0012_/Y (sg13g2_inv_4)        0.159   4.145
   clkbuf_7_77__f_clk/X (sg13g2_buf_2)    slew 1.091   0.935  10.493   (read_data capture)

Three changes cured it. Every clock gate is now copied, with the same
enables, for each cluster of its registers, so that a gate drives its
registers directly. The unit regions are removed after placement: the
detailed placer and the tree builder kept every cell of no group out of
them, which had pushed gate copies up to 1.8 mm from their registers and
sent the branch trees around the register file (171 mm of wire under one
branch). The tree builder's skew is bounded to 0.1 ns so that it spends none
on data paths.

The first routed layout copied the gates for clusters of eight registers
within 100 um. Sign-off then found 637 of 8,569 clock pins over the 150 ps
slew limit at the typical corner, worst 221 ps at
``u_regfile.g_entry[48].value[30]``. Clusters of four within 60 um (2,341
copies of 99 gates, 75,261 um2 of gates in all) left none over at the
typical corner on placement wires, worst 111 ps, and the trunk was cut to
three buffers to keep the port group clear of the cap.

The table gives the arrival groups through the three steps.

========================  ==================  ==================  ==================
Group                     Per-gate trees      Gate copies,        Final
                                              regions in place
========================  ==================  ==================  ==================
SRAM clock pins           1.32 to 2.00 ns     1.17 to 2.40 ns     1.31 to 1.46 ns
Wrapper registers         1.37 to 2.99 ns     2.19 to 3.24 ns     2.34 to 2.38 ns
Core registers            1.26 to 4.57 ns     2.19 to 3.69 ns     2.26 to 2.45 ns
Stream port registers     2.59 to 2.70 ns     2.52 to 2.65 ns     2.58 to 2.67 ns
Sinks over 2.7 ns         not counted         about 1,280         0
========================  ==================  ==================  ==================

2 Final tree
============

The core group took one delay cell to reach its 2.33 ns target and the port
group four to reach its 2.58 ns target. Each SRAM clock pin leads the mean
of its own wrapper's registers by 0.91 to 1.07 ns with no delay cell of its
own. After the tree the SDC is read again, so that the port budgets count
from the built tree, and timing is repaired at both corners with a hold
margin of 0.1 ns. The stage ends at +0.51 ns of setup slack, +0.10 ns of
hold slack and no negative endpoint.

The project's clock report (``make clock-report``) on the saved tree passes:

.. code-block:: text

   Group                     Sinks     Min     Max    Mean    Skew  Plan
   Stream port registers       399   2.578   2.665   2.625   0.087  2.55 to 2.70 ns, inside
   Core registers             7506   2.256   2.449   2.354   0.192  2.20 to 2.50 ns, inside
   SRAM clock pins               8   1.308   1.461   1.376   0.153
   hclk registers              664   0.550   0.620   0.579   0.070
   Highest clk arrival 2.665 ns, limit 2.700 ns
   CLOCK REPORT PASS

These arrivals rest on placement wires. ``hclk`` was built by the tree
builder alone.

3 Routed tree
=============

``make clock-final`` runs the same report on the final database with the
final report's extraction at 1.12 times its capacitance, which is how
sign-off's slow corner counts it. On the layout of commit da8ec42
(``route-3`` in the run table), built to the targets above, the routed
arrivals came out later than the tree was built to, most of all in the
register file, where the router detours around the densest cells:

========================  =================  =================
Group                     Tree stage         Routed, extracted
========================  =================  =================
Core registers, mean      2.354 ns           2.537 ns
Core registers, latest    2.449 ns           2.703 ns
Stream ports, mean        2.625 ns           2.662 ns
Stream ports, latest      2.665 ns           2.713 ns
========================  =================  =================

The first column is the tree stage's own report; the second was read from
sign-off's slow-corner extraction of that run. At the ECO's own
extraction, taken before its last route, 413 clock pins passed the 2.7 ns
cap, the latest at 2.769 ns. Building the clock estimate on 1.18 times the platform's
clock wire capacitance, the ratio measured on that layout's clock nets,
left the tree stage's arrivals unchanged to the picosecond, so the
estimate was put back and the targets were lowered by the measured growth
instead (commit 19f0673): 2.20 ns at the core, where the tree then ends at
2.30 ns with no delay cell, and 2.53 ns at the stream ports. The routed
report of run ``route-4`` passes:

.. code-block:: text

   Group                     Sinks     Min     Max    Mean    Skew  Plan
   Stream port registers       399   2.521   2.641   2.589   0.120  2.55 to 2.70 ns, outside
   Core registers             7506   2.289   2.628   2.468   0.339  2.20 to 2.50 ns, outside
   SRAM clock pins               8   1.005   1.107   1.023   0.103
   hclk registers              664   0.595   0.664   0.627   0.070
   Mean arrival at the stream port registers: 2.589 ns
   Highest clk arrival 2.641 ns, limit 2.700 ns
   CLOCK REPORT PASS

Each group's span reaches past the plan's window ("outside"): the core
registers spread over 0.34 ns against a window of 0.30 ns, the register
file's entries arriving 0.10 to 0.15 ns after the other units. That spread
is open. Each SRAM clock pin leads its wrapper's registers by 1.31 to
1.40 ns after routing, more than the 1.0 ns that the tree was built to.
