.. ==========================================================================
.. first_synthesis.rst: first synthesis with one and two lanes
.. ==========================================================================

###############
First Synthesis
###############

The full RTL at commit 9aaa32f was synthesized at the slow corner with the
project's synthesis script, once with LANES = 1 and once with LANES = 2
(``make synth-lanes``). Registers are kept, so every RTL register survives
for the equivalence and sign-off checks.

========  =======  =========  ==============  ===========================
LANES     Cells    Registers  Area (um2)      Note
========  =======  =========  ==============  ===========================
1         48,683   8,483      1,541,921       Kept
2         76,774   11,348     1,927,041       Over the 64,000-cell ceiling
========  =======  =========  ==============  ===========================

Areas include the eight macros (745,444 um2). LANES = 1 is nearest the
estimate of 32,000 cells and is kept. Neither count is near the estimate,
because the register file alone maps to 19,064 cells: synthesis builds its
four 64:1 read selects from AND-OR cells with about 3,800 buffers, where the
plan counted 2,688 mux4 cells. Its area, 268,978 um2, is close to the plan's
own figure for the same structures. The cell area of LANES = 1 without the
macros is 796,477 um2, against the plan's estimate of 809,000 um2, so the
outline derived from the estimate holds. The unit estimates in the
specification's unit table were corrected from these counts.

The synthesis tool's own estimate, with wires by fan-out and before any
repair, was -1.70 ns of worst setup slack. These are not layout figures.
