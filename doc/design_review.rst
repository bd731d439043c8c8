.. ==========================================================================
.. design_review.rst: findings of the plan's review
.. ==========================================================================

###########################
Mahimahi-FKF Design Review
###########################

1 Findings
==========

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through the plan later. Each finding is listed
with its failing case, its severity, the fix and the test or run that covers
it. Bench runs are named by their ``+test`` argument, and model checks by
their name in the model's check script.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - Halving decided on max(\|re\|, \|im\|) >= 0.5 lets a column of eight tones of modulus 0.13 to 0.17 reach 1.18 + 0.20j in stage 3 and wrap, and the model wraps alike
     - Serious
     - Halve stage s+1 when any result of stage s has \|re\| + \|im\| >= 0.5; the model counts overflows
     - Model checks ``column_sweep``, ``column_sweep_sees_fault`` and ``fullscale_tones``; bench run ``extremes``
   * - R2
     - One smoothed power per slot is shared by all sections, so a tone in one section never engages its notch
     - Serious
     - Powers travel with the section in the tail and result headers
     - Bench run ``sections``
   * - R3
     - A notch on one bin leaves the mirror bin and half of a real tone
     - Serious
     - Each slot notches its bin and the mirror, with one power; the mask is symmetric
     - Model check ``notch_residual``; bench run ``fan``
   * - R4
     - A block start between two register writes, or a reset during the handshake, tears the configuration
     - Serious
     - Held set with commit; the held copies have no reset
     - Bench runs ``ahb``, ``commit``, ``rstn`` and ``hresetn``
   * - R5
     - An AHB access in the first cycle after ``hresetn`` is answered and lost
     - Serious
     - ``hresetn`` is used directly and its release is timed against ``hclk``
     - Bench run ``hresetn``
   * - R6
     - A compute reset leaves the DMA mid-window and every later window shifted
     - Serious
     - ``win_last`` and ``tail_last``, with framing errors
     - Bench runs ``rstn`` and ``framing``
   * - R7
     - Stream port registers at 2.2 ns against the DMA's 2.7 ns lose hold on ``res_*``
     - Serious
     - Port registers built to 2.55 to 2.7 ns
     - Clock report and stream port report on ``route-9`` (``signoff-7``): port registers at 2.602 to 2.629 ns, ``res_*`` hold against the DMA's registers +0.307 ns slow and +0.067 ns fast
   * - R8
     - SRAM input hold up to 1.38 ns fails by 0.7 ns with the SRAM clock level with its registers
     - Serious
     - SRAM clock about 1.0 ns early, wrapper delay cells
     - Sign-off hold at both corners (``signoff-7``: +0.115 ns worst), SRAM clock pins 1.29 to 1.37 ns ahead of their wrapper registers in the clock report
   * - R9
     - Scan shift writes the SRAM arrays
     - Minor
     - ``A_MEN`` is gated by ``test_mode``
     - Scan shift simulation, run on the placed netlist: no SRAM word changed
   * - R10
     - An in-order DMA deadlocks with a tail queued behind a window
     - Minor
     - The tail stream is served independently of ``win_ready``
     - Bench run ``taildelay``
   * - R11
     - A read right after a write to one register has no specified outcome
     - Minor
     - Outcome specified: the new value
     - Bench run ``ahb``
   * - R12
     - w[32] = 1.0 is not representable in Q1.15
     - Minor
     - Unsigned Q1.16 coefficients with w[n] + w[n+32] = 1
     - Model checks ``hann_sum`` and ``passthrough``; bench run ``taildelay``
   * - R13
     - The cell-area estimate is below the plan's own inventory
     - Minor
     - Estimate re-derived; positions computed from the core edges
     - First synthesis count (run ``synth-lanes1``) and the floorplan check
   * - R14
     - The outline had no edge allowance
     - Minor
     - 1.6:1 on the die, 20 um core inset, 4 um macro clearance
     - Floorplan check in CI
   * - N1
     - One misplaced ``last`` pairs every later window with the wrong section's tail
     - Serious
     - Resume after the faulty frame's own ``last``; a faulty window is replaced by zeros and still runs
     - Bench run ``framing``
   * - N2
     - A reprogrammed notch slot inherits the old bin's power in every section
     - Serious
     - Headers carry each slot's bin tag, and a tag mismatch starts from 0
     - Bench run ``notchmove``
   * - N3
     - A second commit during the first one's capture is lost or torn
     - Serious
     - ``COMMIT`` writes are held while a capture handshake runs
     - Bench run ``commit``
   * - N4
     - Notch power has no defined scale, so a loud channel can switch a notch off
     - Serious
     - Power scaled by 2^(2E) with one LSB of 2^19 for header, threshold and status
     - Bench runs ``fan``, ``sections`` and ``notchmove``

2 Open Coverage
===============

R7 and R8 need the clock tree, which the first full pass to GDS brings.
Until then the table names the run that will cover them, and neither has
been run.
