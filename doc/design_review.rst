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

======  ==============================================  ========  ==================================  ==================================
No.     Failing case                                    Severity  Fix                                 Covering test or run
======  ==============================================  ========  ==================================  ==================================
R1      Halving decided on max(\|re\|, \|im\|) >= 0.5   Serious   Halve stage s+1 when any result of  Model checks ``column_sweep``,
        lets a column of eight tones of modulus 0.13            stage s has \|re\| + \|im\| >=       ``column_sweep_sees_fault`` and
        to 0.17 reach 1.18 + 0.20j in stage 3 and                 0.5; the model counts overflows     ``fullscale_tones``; bench run
        wrap, and the model wraps alike                                                               ``extremes``
R2      One smoothed power per slot is shared by all    Serious   Powers travel with the section in   Bench run ``sections``
        sections, so a tone in one section never                  the tail and result headers
        engages its notch
R3      A notch on one bin leaves the mirror bin and    Serious   Each slot notches its bin and the   Model check ``notch_residual``;
        half of a real tone                                       mirror, with one power; symmetric   bench run ``fan``
                                                                  mask
R4      A block start between two register writes, or   Serious   Held set with commit; held copies   Bench runs ``ahb``, ``commit``,
        a reset during the handshake, tears the                   have no reset                       ``rstn``, ``hresetn``
        configuration
R5      An AHB access in the first cycle after          Serious   ``hresetn`` used directly, release  Bench run ``hresetn``
        ``hresetn`` is answered and lost                          timed against ``hclk``
R6      A compute reset leaves the DMA mid-window and   Serious   ``win_last`` and ``tail_last``,     Bench runs ``rstn`` and
        every later window shifted                                framing errors                      ``framing``
R7      Stream port registers at 2.2 ns against the     Serious   Port registers built to 2.55 to     Insertion-delay report (not run
        DMA's 2.7 ns lose hold on ``res_*``                       2.7 ns                              yet: needs the clock tree)
R8      SRAM input hold up to 1.38 ns fails by 0.7 ns   Serious   SRAM clock about 1.0 ns early,      Sign-off hold at both corners (not
        with the SRAM clock level with its registers              wrapper delay cells                 run yet: needs the clock tree)
R9      Scan shift writes the SRAM arrays               Minor     ``A_MEN`` gated by ``test_mode``    Scan shift simulation (not run
                                                                                                      yet: needs scan insertion)
R10     An in-order DMA deadlocks with a tail queued    Minor     Tail stream served independently    Bench run ``taildelay``
        behind a window                                           of ``win_ready``
R11     A read right after a write to one register has  Minor     Outcome specified: the new value    Bench run ``ahb``
        no specified outcome
R12     w[32] = 1.0 is not representable in Q1.15       Minor     Unsigned Q1.16 coefficients with    Model checks ``hann_sum`` and
                                                                  w[n] + w[n+32] = 1                  ``passthrough``; bench run
                                                                                                      ``taildelay``
R13     The cell-area estimate is below the plan's own  Minor     Estimate re-derived; positions      First synthesis count and the
        inventory                                                 computed from the core edges        utilization check
R14     The outline had no edge allowance               Minor     1.6:1 on the die, 20 um core        Floorplan check in CI
                                                                  inset, 4 um macro clearance
N1      One misplaced ``last`` pairs every later        Serious   Resume after the faulty frame's     Bench run ``framing``
        window with the wrong section's tail                      own ``last``; a faulty window is
                                                                  replaced by zeros and still runs
N2      A reprogrammed notch slot inherits the old      Serious   Headers carry each slot's bin tag;  Bench run ``notchmove``
        bin's power in every section                              a tag mismatch starts from 0
N3      A second commit during the first one's capture  Serious   ``COMMIT`` writes are held while a  Bench run ``commit``
        is lost or torn                                           capture handshake runs
N4      Notch power has no defined scale, so a loud     Serious   Power scaled by 2^(2E) with one     Bench runs ``fan``, ``sections``,
        channel can switch a notch off                            LSB of 2^19 for header, threshold   ``notchmove``
                                                                  and status
======  ==============================================  ========  ==================================  ==================================

2 Open Coverage
===============

R7, R8 and R9 need the clock tree and scan insertion, which the first full
pass to GDS brings. Until then the table names the run that will cover them,
and none of them has been run.
