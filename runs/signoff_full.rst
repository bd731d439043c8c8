.. ==========================================================================
.. signoff_full.rst: full sign-off runs on the routed layout
.. ==========================================================================

###############
Full sign-off
###############

Both runs are ``signoff run signoff/fkf.toml`` in full, with eight cores
and ``--record``: both modes (``func`` and ``shift``), every corner, the
design rule and LVS decks on the merged GDS, the gate simulation and the
mutants. The kit's extra design rules were not run (``[decks]`` in the
sign-off configuration gives the reason), and the design rule check does not
look inside the SRAMs or at density. ``runs/signoff.csv`` holds the figures
of the second run.

1 Runs
======

=========  ==========  ============  =============  ============  ===========
Run        Layout of   Verdict       Setup slack    Hold slack    Power
=========  ==========  ============  =============  ============  ===========
signoff-1  da8ec42     SIGNOFF PASS  +0.234 ns      +0.004 ns     64.66 mW
signoff-2  19f0673     SIGNOFF PASS  +0.108 ns      +0.005 ns     64.89 mW
=========  ==========  ============  =============  ============  ===========

Each run took about 17 minutes. Both passed 29 checks, with ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable. The
second run is the layout of the clock tree record's section 3, whose
clock report passes; the first run's layout put 413 clock pins over the
2.7 ns cap by the project's own clock report, which sign-off does not
check.

Figures of signoff-2, as recorded:

.. code-block:: text

   figures: bench_cycles_per_block=26174 synth_cells=48514 die_area_um2=3.3708e+06
   core_area_um2=3.2087e+06 cell_area_um2=1.1537e+06 wire_length_um=7.5297e+06
   power_mw=64.892 period_ns=7.52 setup_slack_ns=0.10836 hold_slack_ns=0.004875
   timed_endpoints=45151 exceptions=14 excepted_endpoints=1830 max_delays_ns=47.52
   SIGNOFF PASS fkf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Notes that stand
==================

The run's notes, as printed, that limit what a pass means:

.. code-block:: text

   equiv     compared only with scan_en = 0
   equiv     outputs not compared: scan_out[0] to scan_out[7]
   coverage  4 points in constant functions, or in code that constants switch off, are not counted
   power     activity comes from a run without cell delays, so glitch power is left out
   drc       black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   drc       the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   drc       density was not checked
   lvs       black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   ir        static, with ideal supplies: VDD and VSS each over their 23 pin shapes on TopMetal1
   routing   the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   slack     nets with a non-default rule were held to the LEF's spacing, not to that rule's

The first run also noted that 2 of 28,065 equivalence compare points
(``u_ingress.product_part3[12]`` and ``[13]``) rest on 20,000 random cycles,
not on a proof.

The mutant check passes its limits with five survivors, which the
testbench does not yet catch:

.. code-block:: text

   survivor 2 (all): rtl/fkf_sequencer.sv:754: 'pass == PASS_CHANNEL' stuck at 1 in
       'completion_valid[lane] && pass == PASS_CHANNEL', in the logic of u_sequencer.forward_exponent
   survivor 12 (all): rtl/fkf_clock_gate.sv:12: u_egress.g_header[0].u_header_gate.clk inverted
       at pin CLK of u_regfile.g_entry[7].u_gate.u_cell
   survivor 26 (all): rtl/fkf_control.sv:419: u_control.take_sampled is never reset
   survivor 101 (control): rtl/fkf_input_buffer.sv:35: u_input_buffer.read_enable stuck at 1 in
       'read_enable && (read_buffer == macro[1])', in the logic of u_input_buffer.read_select
   survivor 106 (control): rtl/fkf_sequencer.sv:285: the case match for 'if (pass_end) begin'
       stuck at 1, in the logic of u_sequencer.buffer

Each survivor needs a better test; none has one yet.

3 Hold margin
=============

The worst hold slack of signoff-2, read from its timing tables, is in
``shift`` mode at the fast corner: +0.005 ns from ``scan_in[5]`` to the
scan input of ``u_control.staged_notch_f[23]``, the first flop of chain 5.
The next is +0.046 ns of removal from ``rst_n`` to the reset synchronizer
in ``shift`` at the typical corner. In ``func`` the worst hold is
+0.125 ns, from ``hwdata[0]`` to a copy of the held configuration's clock
gate. The margin on the scan input rests on the scan port budgets of the
``shift`` constraints, and is thin but met.
