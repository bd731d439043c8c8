.. ==========================================================================
.. integration.rst: notes for chip integration of fkf
.. ==========================================================================

###############################
Mahimahi-FKF Integration Notes
###############################

1 Views
=======

The block is handed over as the views in the table below, all built by
``make views`` from the committed sources. None of them is committed.

==================  ==================================================
View                Contents
==================  ==================================================
GDS                 Layout with the SRAM layouts merged
LEF                 Abstract with pins and obstructions
Liberty             Timing models at the slow and the fast corner
Netlist             Final Verilog netlist
SPEF                Extracted parasitics at the slow and the fast corner
SDC                 The ``func`` and ``shift`` constraints
==================  ==================================================

2 Placement at the Top
======================

The streams face the DMA neighbor on the short west edge, the AHB-Lite
ports lie on the south edge and the north and east edges have no pins. VDD
and VSS are the TopMetal1 vertical straps, and the chip's TopMetal2 grid
must land on them. The block draws nothing on TopMetal2. Signal routing over
the block is not allowed below TopMetal2.

3 Clocks and Resets
===================

``clk`` and ``hclk`` are asynchronous, and the block needs no relation
between them. The insertion delay of ``clk`` is at most 2.7 ns to every flop
and SRAM clock pin at the slow corner. The stream port registers are built to
an arrival of 2.55 to 2.7 ns, and the DMA neighbor balances its own port
registers to that figure. The measured mean arrival is given here once the
clock tree is built.

``rst_n`` must also reset the DMA neighbor's stream state, because the block
discards any partly received window or tail. ``hresetn`` must be released in
step with ``hclk``, since the block uses it without a synchronizer.

4 Streams
=========

The DMA neighbor must serve the tail stream independently of the window
stream. A tail queued behind a window that waits for a free window buffer
deadlocks the pair, because the block frees the buffer only after its forward
time pass and needs its tail to finish the block. Each stream's input and
output delays apply to every port of that stream in both directions: 3.0 ns
for ``win_*``, 3.4 ns for ``tail_*`` and 3.8 ns for ``res_*``.

5 Test
======

Scan has eight chains, seven on ``clk`` and one on ``hclk``, shifted at
25 MHz with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` holds every SRAM
enable off during shift, so scan does not disturb the arrays.
