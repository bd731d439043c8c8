.. ==========================================================================
.. placement.rst: first placement at 7.52 ns
.. ==========================================================================

#########
Placement
#########

The first full placement ran at commit b36b40c with LANES = 1, from the scan
netlist through detailed placement (``make place``), with the clock at
7.52 ns from the start, ideal clocks, 5% derates and 225 ps of setup
uncertainty at the slow corner.

The outline came out at 2,322.24 by 1,451.52 um (aspect 1.5999) with a core
of 2,281.9 by 1,406.2 um. Starting utilization, the scan netlist's cell area
(950,932 um2) plus the macros over the core, is 52.91%, and 54% after
placement and repair. The seven ``clk`` chains hold 1,117 flops each and the
``hclk`` chain 664.

Straight after detailed placement the worst setup slack was -2.06 ns. The
worst paths started at control state and broadcast into the register file:

.. code-block:: text

   u_sequencer.mask_running -> port mux -> u_regfile read mux -> u_mask.operand[12]   6.63 ns
   u_mask.read_address -> decode -> 64:1 mux -> u_sequencer.u_store_path.stored_word  -1.96 ns
   u_sequencer.mask_running -> write select of 2,048 entries                           -2.81 ns

A setup repair stage after detailed placement brought the worst slack to
+0.31 ns with no negative endpoint, inside the target of -0.376 ns.

==================  ==========  ===========
Figure              Before      After repair
==================  ==========  ===========
Setup WNS (ns)      -2.06       +0.31
Setup TNS (ns)      -185.5      0
Hold WNS (ns)       -0.73       -0.73
==================  ==========  ===========

The hold misses are all at SRAM data and mask inputs, which the early SRAM
clock of the clock tree is planned to meet. The three broadcast paths are
fixed in the RTL by registering the read addresses and write selects of the
register file's load and store ports. Clock tree, routing and IR drop were
not run at this stage.
