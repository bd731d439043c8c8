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

3 Release 1.1
=============

The change of release 1.1 (``SAT_COUNT`` and its ECO on the 1.0 layout) was
worked through the plan in the same way before its RTL and scripts were
written, and again once the first ECO layout stood. Its findings are listed
below in the form of section 1. ``make eco-mutants`` is the project's own
mutant run of the new logic.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - E1
     - The clipped flags of a block's last pair are held one cycle after the pair is summed, which can be the cycle in which the last beat is taken. A count cleared on the last beat without them loses up to two samples.
     - Serious
     - The count seen at the last beat adds the held flags. No pair of the next block is summed before its header has gone, which the egress asserts.
     - Bench runs ``extremes`` and ``stalls`` (every block), ``make eco-mutants``
   * - E2
     - A count crossing on a handshake of its own can pair one block's ``SAT_COUNT`` with another block's ``BLOCK_COUNT``
     - Minor
     - ``SAT_COUNT`` is taken in the same status report as ``BLOCK_COUNT``
     - Bench run ``extremes``, which reads both back to back around each block end
   * - E3
     - An 11-bit field holds 2,047, and a block has 2,048 output samples
     - Serious
     - 12 bits. The mask never raises a bin, so the count stays at or below 1,792 and bit 11 reads 0 in operation
     - Model checks ``output_energy`` and ``output_energy_sees_fault``. The largest count reached is 1,344 (run ``extremes``), so bit 11 is never read as 1
   * - E4
     - A new flop on a clock leaf that drives 8 sinks breaks the kit's fanout limit, and a leaf buffer added instead changes the frozen tree and arrives late: five flops behind one stood at 2.535 to 2.541 ns, past the core group's 2.50 ns
     - Serious
     - New flops take leaves under 8 sinks of their unit's branch, then of another core branch. Only the ``hclk`` registers needed a leaf buffer
     - Sign-off's ``electrical`` and ``frozen`` checks, ``make report-clock`` on the ECO layout
   * - E5
     - A spare flop with its clock tied needs a new clock connection in the metal-only fix that uses it, which then changes a leaf's load and the tree's skew
     - Serious
     - Spare flops are on clock leaves from release 1.1 on
     - Spare stage report, sign-off's ``clocks`` and ``slack`` checks on the ECO layout
   * - E6
     - One tie cell of each value for a whole spare cluster drove up to 266 inputs across it, over the fanout limit of 8
     - Serious
     - A tie for every eight inputs of a value, and each input on the nearest tie with room
     - Spare stage report, sign-off's ``electrical`` check
   * - E7
     - An ECO that moves a pin or the outline breaks the floorplan that chip integration already holds
     - Serious
     - Ports, pins, their order and the outline are frozen
     - Sign-off's ``frozen`` check, the views check against ``views/1.0`` in ``make views-eco``, ``make test-views-check``
   * - E8
     - Software for 1.1 that reads 0x064 on a 1.0 block gets an ERROR response
     - Minor
     - ``ID`` steps to version 2, so software can tell the releases apart
     - Bench run ``ahb``
   * - E9
     - With ``hresetn`` held over a block end, ``BLOCK_COUNT`` and ``SAT_COUNT`` read 0 and then, for one report, the block before
     - Minor
     - Stated in the Mahimahi-FKF Interface, section 4. The registers follow within 32 ``hclk`` cycles as before
     - Bench run ``hresetn``

4 Release 1.2
=============

The change of release 1.2 (``STATUS.BLOCK_DONE`` and ``ID`` version 3,
made in metal from the spare cells of release 1.1) was worked through in
the same way before its RTL and scripts were written, and again after the
first metal-only layout. Its findings are listed below. ``make
metal-mutants`` is the project's own mutant run of the new logic.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - M1
     - A flag set by a change of bit 0 of ``BLOCK_COUNT`` misses a report that moves the count by two
     - Serious
     - A result takes 518 ``clk`` cycles and a report follows the last within 32 ``hclk`` cycles, so a report moves the count by at most one outside the resets (Mahimahi-FKF Interface, section 5)
     - Testbench assertion at the result port in every run (blocks complete more than 40 ``hclk`` periods apart; the register reads 40 cycles after each block end check the report side); ``make test-metal-step`` shows it fail with ``hclk`` slowed to 6 us
   * - M2
     - After ``hresetn`` the flag and the count read 0, and the first report sets the flag when the count is odd, though no block completed
     - Minor
     - The control cluster holds only two ``hclk`` spare flops, both used. Stated in the Mahimahi-FKF Interface, section 4, with the clear that software writes once ``COMPUTE_RESET`` reads 0
     - Bench run ``hresetn``, model checks of ``check_model.py``
   * - M3
     - A compute reset returns ``BLOCK_COUNT`` to 0, which sets the flag when the count was odd
     - Minor
     - Stated in the Mahimahi-FKF Interface, section 4
     - Bench run ``rstn``
   * - M4
     - A clear and a set in the same cycle lose the set if the clear wins
     - Serious
     - The set is ORed after the clear, as for the other W1C bits
     - Bench runs ``ahb`` and ``stalls`` (alternating clears and reads of ``STATUS`` across each block end, meets counted, the run fails if none lands), unit bench, ``make metal-mutants``
   * - M5
     - Software cannot tell 1.2 from 1.1, whose bit 6 reads 0
     - Minor
     - ``ID`` steps to 0x464B_0003
     - Every bench run reads ``ID`` after every block
   * - M6
     - The router moves the wires of neighbouring nets in an incremental route, which changes more masks and the timing of untouched paths
     - Serious
     - Every untouched net is held as fixed wiring during the route, and the stage checks that each held wire is unchanged
     - Route stage report of ``metal-2`` (0 held wires changed), ``make metal-masks``
   * - M7
     - With its neighbours held, a spare's output pin can have no access point (the first route stopped on ``spare_control_inv_1/Y`` and ``spare_control_flop_hclk_1/Q``)
     - Serious
     - Held nets within a track of a spare output are released and keep their wires, so the router moves only what blocks the pin
     - Route stage report of ``metal-2`` (18 nets released)
   * - M8
     - Gating the whole read term of ``hrdata[0]`` for the ``ID`` bit left the read path 0.003 ns of setup (run ``metal-1``)
     - Serious
     - One AND-OR on the control-group term of that bit, which had 1.62 ns of slack
     - Sign-off's ``slack`` check on ``metal-2``, ``make metal-paths``
   * - M9
     - A used spare flop outside the chains leaves the block without full scan, and a spare flop still tied in reset never leaves it
     - Serious
     - Each used flop is spliced into the ``hclk`` chain behind its nearest chain flop, with ``SCE`` and ``RESET_B`` from the nearest buffered ``scan_en`` and ``hresetn`` nets with room
     - Scan stage checks, ``make metal-scan-shift``
   * - M10
     - An antenna diode on a long new net would be a base-layer cell
     - Serious
     - No diode is added; the antenna stage stops on any violation
     - Antenna stage of ``metal-2`` (0 violations), sign-off's ``antenna`` check, ``[frozen]`` with ``base_layers``

5 Release 2.0
=============

The power plan of release 2.0 (Mahimahi-FKF Specification, section 11) was
worked through with its first RTL and first layouts, by cases in the same
way: clock gating against scan, resets and the proof, the tree's insertion
cap and arrival windows, the fixed outline, the spare cells and the power
arithmetic. The findings P1 to P6 came from the first layout runs, P2-1 to
P2-8 from working the plan through against the RTL and the v2 layout logs,
and P2-9 to P2-15 from the own steps of ``make signoff`` on v2-6 and the
sign-off runs and reports of the layouts after it. Layout runs are named as in
``runs/power.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - P1
     - A data-driven gate on the SRAM output registers compares the macro's read data, which arrives about 5.4 ns into the 7.52 ns cycle at the slow corner, in front of a gate clocked early: placement missed by 2.19 ns (v2-2)
     - Serious
     - The SRAM output registers keep the free-running clock (about 2.3 mW of the estimate given up)
     - Placement of v2-3 (+0.83 ns), sign-off's ``slack`` check
   * - P2
     - The outline script sizes the die from the cell area, which the gates and spares raised, so the die grew to 2,334.72 by 1,459.08 um and every pin moved (v2-3)
     - Serious
     - ``flow/config_2.mk`` fixes die and core to 1.2's and ``pins.tcl`` puts every pin where the 1.2 DEF has it
     - Sign-off's ``frozen`` check (ports, pins, pin order, outline) on v2-4
   * - P3
     - The tree builder leaves a net of ten registers or fewer without a tree, and the tail port branch drove 34 gate copies and 3 flops from one buffer (fanout 37 against 8, v2-3)
     - Serious
     - ``cts.tcl`` gives every leaf net over the fanout limit a buffer for each cluster of at most eight loads
     - Sign-off's ``electrical`` check on v2-4
   * - P4
     - Sign-off read the register file read paths 0.11 ns worse than the ECO's own extraction: setup -0.050 ns on v2-4, selects ending in x1 cells on 60 to 140 fF nets
     - Serious
     - The 2.0 ECO repairs setup to 0.25 ns (``ECO_SETUP_MARGIN``)
     - Sign-off's ``slack`` check on the next layout
   * - P5
     - Shift-mode hold at the fast corner came out at +0.067 ns on v2-4, below 1.2's +0.115 ns, on chain links repaired to 0.05 ns
     - Minor
     - The chains' hold is repaired to 0.13 ns for 2.0 (``SHIFT_HOLD_MARGIN``)
     - Sign-off's ``slack`` check on the next layout
   * - P6
     - A register behind a gate that opens only on its enable never sees a clock edge while a reset is held from power-up, so in simulation it stays unknown (control unit bench, ``fabric_vel_hi``)
     - Serious
     - A gate in front of reset registers also opens while that reset is asserted; only registers of that reset sit behind it
     - Unit bench ``control`` (fails with the term taken off), bench runs ``rstn`` and ``hresetn``, four-state reset check
   * - P2-1
     - Behind their gate copies the stream port registers spread from 2.575 to 2.706 ns at the tree stage, over the 2.7 ns cap and the plan's 2.55 to 2.70 ns window, because the tree aims their mean at 2.62 ns and the copies' delay follows their load
     - Serious
     - The 2.0 tree aims the port registers' mean at about 2.64 ns (``CTS_PORT_TARGET``) and the tree stage stops on any arrival over the cap (``CTS_LATENCY_STRICT``)
     - Tree stage report of v2-6 (2.537 to 2.672 ns), sign-off's ``clocks`` check (pass); ``make report-clock`` on v2-6 read 2.497 to 2.661 ns, under the window's lower end: see P2-9
   * - P2-2
     - Spare ties were shared by kits of a cluster wherever they stood, so single tie nets crossed up to 2,030 um to reach spare flops' ``RESET_B``
     - Minor
     - Every kit gets ties of its own, at most eight loads each
     - Spare report of the next layout
   * - P2-3
     - Spare flops of the stream port clusters went to the core branches, about 0.4 ns early against the port registers they would replace
     - Minor
     - The tree puts ``spare_win_port_*``, ``spare_tail_port_*`` and ``spare_res_port_*`` sinks on the port branches
     - Tree stage report of the next layout
   * - P2-4
     - The plan's lever table did not match its source counts after the SRAM output registers went back to the free clock
     - Minor
     - Section 11.2 corrected (P1 1,091 flops 4.2 mW, P2 1,070 flops 4.7 mW, 874 flops left on free clocks, about 550 more gate copies)
     - This review
   * - P2-5
     - The estimate started from 64.08 mW, but the 2.0 flow with its spares gives 66.19 mW on the 1.2 RTL (v2-1), which leaves a margin of about 1.3 mW, not 3.4
     - Minor
     - Section 11.2 states the v2-1 baseline; the goal is judged only on a layout that passes the frozen check
     - Sign-off's ``goals`` check on a layout that passes ``frozen``
   * - P2-6
     - The plan named a register-for-register proof, but the gates that open in reset make a name-paired job differ during reset, and the project's proof compares outputs and SRAM pins with free registers
     - Minor
     - Section 11.2 states the proof that runs; the paired form stays open
     - ``make equivalence-2-rtl``, ``make test-equivalence-2-rtl``
   * - P2-7
     - On the fixed outline the starting utilization of 2.0 is 53.8%, not the 53.0% of section 8.1
     - Minor
     - Stated in section 11.2
     - Floorplan log of the 2.0 layout
   * - P2-8
     - A stuck-at-1 on a gate enable that is only "new value differs" reloads the same value and cannot be detected (about 169 gates)
     - Minor
     - Stated in section 11.2 as functionally redundant faults
     - None; no fault simulation of 2.0 was run
   * - P2-9
     - On v2-6 the stream port registers arrived at 2.497 to 2.661 ns on sign-off's extraction, under the window's 2.55 ns: the three port branches stood a delay cell apart (the win port 0.10 ns ahead of the res port), each port spread over 0.06 to 0.09 ns behind its gate copies, and the step from the tree stage's estimate to sign-off's extraction differed by branch, from -0.04 ns at the win port to +0.15 ns in the register file region
     - Serious
     - The 2.0 tree balances its branches on the estimate plus each branch's step measured on v2-6, trims branch and group buffers by strength, gives each port gate copy and the ungated port registers delay cells towards the latest of them, and aims the middle of the ports' range at 2.625 ns (``flow/config_2.mk``, ``flow/cts.tcl``)
     - Tree stage of v2-8 (ports with steps 2.571 to 2.683 ns); ``make report-clock`` on v2-9 (see P2-10)
   * - P2-10
     - On v2-8 sign-off read the stream port registers at 2.586 to 2.725 ns, 16 of them over the 2.7 ns cap: their step to sign-off's extraction came out 0.03 ns later than on v2-6, and one leaf of five ungated win port registers stood 0.018 ns under the rest
     - Serious
     - An ECO on the routed database resizes two delay cells of the port group for -0.035 ns and puts a delay cell ahead of that leaf (``ECO_PORT_SHIFT``, ``ECO_LEAF_DELAYS``)
     - ``make report-clock`` on v2-9 (signoff-17 extraction): ports 2.563 to 2.685 ns, core 2.225 to 2.433 ns, inside both windows
   * - P2-11
     - Global routing of v2-6 left one overflow in the register file region, on a gcell of read select cells under a TopMetal1 VSS strap whose via stack takes a third of its tracks (capacity 17 where its neighbors have 26)
     - Serious
     - The 2.0 region is filled to 0.50 in place of 0.52 (``REGFILE_DENSITY``)
     - Trial v2-7 and ``make report-regfile`` on v2-9: no overflow in the region
   * - P2-12
     - Sign-off's extraction of v2-8 read the spare tie net ``spare_input_buffer_zero_2_net`` open (one input on a piece of its own), where LVS and the flow's extraction have it whole; four wire paths meet on the via to one spare's input there
     - Minor
     - The ECO moves ``spare_input_buffer_nor2_0`` one site and routes its nets again (``ECO_MOVE_CELLS``); the misreading itself is sign-off's and is listed in the README
     - Sign-off's ``parasitics`` check on v2-9 (signoff-17)
   * - P2-13
     - The clock report printed a group outside its planned window but passed
     - Minor
     - A group outside its window fails the report
     - ``make test-own-checks``: a placed stage without a tree fails on both windows
   * - P2-14
     - The stream port report of v2-9 found ``res_ready`` 0.209 ns short of setup against the DMA neighbor's port registers at 2.70 ns: the flow's constraints count the stream ports from a core register at about 2.35 ns and read the path as met (+0.18 ns), padded its start with hold cells, and its fanout tree to the result registers' enables ran through x1 buffers at fanout 8
     - Serious
     - The last repair gives that fanout tree's buffers and inverters the x4 strength (``ECO_UPSIZE_PORT_TREES``)
     - ``make report-ports`` on v2-10 (signoff-18 extraction)
   * - P2-15
     - The largest AHB-Lite input setup arc of v2-10 is 2.980 ns (``haddr[3]``), 0.020 ns inside the 3.0 ns allowed: its path to the ``hrdata`` register runs through an address decode of x1 cells at fanout 7 and 8, which the flow leaves as they are because the path meets by +1.86 ns inside the block
     - Minor
     - None yet; listed open in the README
     - Timing model of v2-10 (``views/2.0/fkf_slow.lib``), ``make views-compare-2``


6 Release 3.0
=============

Release 3.0 runs ``clk`` at 6.66 ns with the function, outline and pins of
2.0, and three mends of its RTL (S23 to S31). The plan was worked through before any change by timing the 2.0 layout
at 6.66 ns on sign-off's extraction of signoff-18 (``make classes-2``),
and then run by run on the 3.0 layouts v3-1 to v3-23 (``runs/speed.rst``).
Every class of the table below misses by 0.35 to 0.62 ns, and in each worst
path most of the cell delay lies in x1 cells driving long nets or fanout
trees of x1 buffers, sized for 7.52 ns, while wire delay stays under
0.28 ns and clock skew under 0.07 ns (0.27 ns at the SRAM data gates).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - S1
     - The 2.0 layout at 6.66 ns: 630 failing endpoints, worst -0.623 ns; x1 cells take 1.5 to 5.0 ns of the worst paths (register file read select, write-back, sequencer issue, configuration into the read address)
     - Serious
     - Synthesis and every repair run at 6.66 ns; no RTL change, since no class needed more than sizing (v3-1 met every class but ``res_ready``)
     - ``make classes-2``; sign-off timing of v3-1; signoff-20
   * - S2
     - The flow timed the stream ports from the core reference, so ``res_ready`` read met in the flow and -0.094 ns at sign-off against the DMA neighbor (v3-1)
     - Serious
     - ``FKF_NEIGHBOR_TIMING``: inputs' -max raised and outputs' -min lowered by the neighbor's offset, in the flow and at sign-off
     - Sign-off timing of v3-2 onwards; ``make report-ports``
   * - S3
     - The first offsets counted from the mean arrival, not from the late (setup) and early (hold) arrival that the reference gives, 0.11 ns too much on inputs (v3-2)
     - Minor
     - Offsets from 1.05 and 0.95 times the mean
     - Sign-off timing of v3-4 onwards
   * - S4
     - In the flow's two-corner session the slow corner's -min offset (0.57 ns) padded ``res_data`` with 1.4 ns of hold cells for the fast corner, and ``res_data[1]`` missed setup by 0.016 ns (v3-8)
     - Serious
     - The flow takes the -max offset of the slow corner and the -min offset of the fast one; sign-off takes each corner's own
     - Sign-off timing of v3-9 and v3-10
   * - S5
     - A port leaf delay cell could take its leaf 0.08 ns past the latest leaf; v3-3 stopped at the tree stage at 2.738 ns
     - Serious
     - ``CTS_LEAF_OVERSHOOT`` 0.015 ns
     - Tree stage of v3-4 (2.566 to 2.682 ns)
   * - S6
     - 2.0 aimed its branches with steps measured on v2-6, an earlier layout
     - Minor
     - 3.0 sets no branch steps; the last repair aims the port window from its own extraction (0.013 to 0.027 ns off sign-off's on v3-2)
     - ``make report-clock`` on signoff-20: ports 2.577 to 2.690 ns
   * - S7
     - The repair's first port step delayed 44 clock nets with cells that overshoot, and new nets named with brackets were read partly unextracted at sign-off (v3-4, v3-5)
     - Serious
     - Delays only for nets under the window less a 0.02 ns guard; plain names
     - Sign-off's ``parasitics`` check on v3-6 onwards
   * - S8
     - The port shift after the repair round took setup from ``tail_data`` paths (-0.059 ns, v3-5)
     - Serious
     - The port round runs ahead of the repair round
     - Sign-off timing of v3-6 onwards
   * - S9
     - ``res_ready`` carried hold cells from the tree stage, +0.33 ns over hold at the fast corner while 0.16 ns short of setup (v3-6)
     - Serious
     - The last repair takes series hold cells off a stream input that misses setup where hold keeps 0.05 ns
     - Sign-off timing of v3-8 to v3-10
   * - S10
     - The placement repair took out ``rst_n``'s only buffer (v3-9, ``electrical`` fails)
     - Serious
     - Input port buffers held before the repair (``HOLD_PORT_BUFFERS_FIRST``)
     - Sign-off's ``electrical`` check on v3-10
   * - S11
     - With the ports aimed at 2.625 ns the tree's estimate reached 2.713 ns, over the cap that the tree stage enforces
     - Minor
     - The tree aims at 2.60 ns and the last repair moves the ports to the window's middle
     - Tree stage and report of v3-10
   * - S12
     - The stalls run with seed 2 sees no ``BLOCK_DONE`` clear meet a set at 6.66 ns (0 of 3 bursts), which the bench fails as a run without a meet
     - Minor
     - The 3.0 stalls run uses seed 3 (1 of 3 bursts meet); seed 2 at 6.66 ns stays listed as a miss
     - Runs v3-seeds (seeds 1 to 8) and signoff-20
   * - S13
     - The 2.0 AHB-Lite input arc of 2.980 ns exceeds the 2.8 ns asked of 3.0
     - Minor
     - ``FKF_AHB_SETUP_ARC`` gives the flow each input's budget
     - ``make views-compare-3`` (``haddr[3]`` 1.945 ns)
   * - S14
     - Without branch steps the core registers spread 2.182 to 2.502 ns on v3-10, just outside the plan's 2.20 to 2.50 ns: the ingress and egress branches early as a whole, a few register-file leaves late
     - Minor
     - ``ECO_CORE_WINDOW``: a core clock round at the end of the last repair, by clock cells alone (branch chains, then stock-tree nodes of every depth), aimed 0.035 ns inside the window below and 0.015 ns above
     - ``make report-clock`` on signoff-22: core 2.259 to 2.488 ns
   * - S15
     - The core round ahead of the repair (v3-12) or ahead of the shift round (v3-13) changed the hold repairs that followed; each gave ``res_ready`` one more hold cell than sign-off needed (0.259 ns of hold at the fast corner with it), and setup missed by 0.009 and 0.018 ns
     - Serious
     - The core round runs last and changes clock cells only. The shift round's hold repair does not see the functional setup; that weakness stays, listed in the README
     - Sign-off timing of v3-14, v3-21 and v3-23
   * - S16
     - Resizing the delay cell that a shared parent drives loaded the core logic buffer (434 to 490 fF) and moved every branch below it 0.023 ns later; a sequencer path into an SRAM data gate missed by 0.006 ns (v3-16)
     - Serious
     - That cell may change only where the other branches' registers move by 3 ps or less
     - Sign-off timing of v3-21 and v3-23
   * - S17
     - The register file's branch buffer at its next strength moved the branch 0.079 ns where 0.044 ns was asked (v3-11, v3-17), which costs setup into the register file
     - Minor
     - A branch move is bounded by its other end; the register file's late end is brought in by its stock-tree nodes
     - ECO logs of v3-21 and v3-23; signoff-22
   * - S18
     - Leaves alone could not bring the late end in: each x16 leaf loaded its parent and moved the leaves beside it later (v3-15, v3-18 to v3-20, 2.505 to 2.515 ns on the repair's extraction)
     - Minor
     - Nodes of every depth, top down, each judged on all registers below its parent
     - ``make report-clock`` on signoff-22
   * - S19
     - ``make report-ports`` read ``res_ready`` 0.014 ns short of the neighbor: it paired v3-11's database with v3-10's extraction, and its provenance line said so without failing
     - Serious
     - The reports' provenance step fails on a layout that the sign-off run did not read (``--strict``); on v3-10's own database ``res_ready`` met by +0.059 ns
     - ``make test-provenance`` (fails on another DEF); ``make report-ports`` on signoff-22
   * - S20
     - The core round moves some capture registers against their launch: the worst hold, ``u_lane.partial_addend_imag[12]`` to the scan input of ``u_lane.factor_addend_imag[15]`` at the fast corner, reads 0.150 ns against 2.0's 0.1515 ns, after the round resized the register file branch's stock-tree nodes (v3-21 read 0.148 ns on a scan hop in ``u_ib_b1``)
     - Minor
     - Accepted and explained by its path; every hold check passes
     - signoff-22
   * - S21
     - Global routing of the 3.0 placement left two gcell edges over capacity inside the register file's region, under the west end of ``u_wm0`` where its buses turn down (v3-10 to v3-21; ``make report-regfile`` fails); a region density of 0.48 or 0.49 makes the regions overlap
     - Serious
     - ``WM0_MOUTH``: a soft blockage of 80 by 40 um in that corner
     - ``make report-regfile`` on signoff-22: no overflow in the region, 10 edges outside it
   * - S22
     - The core round sizes its cells on the wires that their nets had before; once routed again, the wrapper registers of ``u_wm0`` read 0.04 ns later, 2.520 ns at sign-off (v3-22)
     - Serious
     - A second round on the new extraction where the first changed a cell
     - ``make report-clock`` on signoff-22
   * - S23
     - The completion was taken from the egress's own handshake with the result port buffer, so ``BLOCK_COUNT``, ``SAT_COUNT``, ``NOTCH_POWERn``, ``NOTCH_ACTIVE`` and ``BLOCK_DONE`` moved while beats 516 and 517 still waited at the port with ``res_ready`` low
     - Serious
     - ``block_done`` from the port's handshake behind ``u_res_port``, registered in the egress, to the egress, the sequencer and the control unit
     - Unit testbench runs ``smoke1 +hold`` and ``smoke2 +hold`` (fail on the 2.0 RTL); ``egress`` runs
   * - S24
     - After a short ``rst_n`` the first request was judged on the acknowledge synchronizer's reset value: a commit taken before the reset was applied, and the short request could take a commit written after the release without the compute side seeing it
     - Serious
     - The first request waits for ``compute_alive``, set 16 ``clk`` cycles after the release
     - ``control`` runs, section "rst_n across the take of a commit" (fail on the 2.0 RTL)
   * - S25
     - A request raised just before ``rst_n`` can start a handshake in the fabric domain after the reset, which took a commit that still read as pending (found by the same sweep)
     - Serious
     - ``handshake_void``: a handshake whose request falls within two cycles of its start returns its take to the pending commit
     - ``control`` runs; without the void 320 trials lose a pending commit at seed 1
   * - S26
     - With the first request only one ``clk`` cycle later, the two sides of the handshake ran out of step at ``hclk`` 13 ns and ``COMMIT`` read 1 again for up to 844 ns
     - Serious
     - The wait of 16 ``clk`` cycles, which holds while ``hclk`` runs at least 1/7 as fast as ``clk``
     - ``control +hclk_ns=13`` and ``+hclk_ns=13 +clk_ns=6.66``
   * - S27
     - A new 3.0 layout from the mended netlist (v3-24) left the core registers at up to 2.578 ns, past the 2.50 ns window
     - Serious
     - The mends go into v3-23 by functional ECO (``eco/mend.mk``), its base rebuilt to v3-23's DEF
     - ``make test-v3-base-layout``; signoff-24
   * - S28
     - In the ECO, the request's gating term put the cone of ``event_accum`` into the patch, copied from the lane to the control unit in x1 cells, and setup kept 0.005 ns (mend-2, mend-3)
     - Minor
     - ``compute_alive`` carries the wait, so the request's and the report's cones keep their structure
     - Sign-off timing of mend-4 and signoff-24
   * - S29
     - On the mended RTL the ahb run at 6.66 ns with the default seed sees no ``BLOCK_DONE`` clear meet a set (0 of 2 bursts), which the bench fails as a run without a meet; the report now comes three ``clk`` cycles later, and seeds 1 and 3 miss while 2, 4, 5 and 6 meet
     - Minor
     - The 3.0 ahb run uses seed 2 (2 of 2 bursts meet); seeds 1 and 3 at 6.66 ns stay listed as misses
     - Run ahb-seeds (seeds 1 to 6) and signoff-24
   * - S30
     - After ``hresetn`` the fabric side's request synchronizer saw a request left from the handshake that ``hresetn`` cut as new, and started a handshake that could take a ``COMMIT`` written in the first two transfers; when the request fell later than two ``hclk`` cycles after that start, as it can while ``clk`` is stopped or runs slower than ``hclk``, ``handshake_void`` did not return the take and the commit was lost
     - Serious
     - The fabric side's half of the handshake is reset only while both resets are asserted (``u_handshake_reset``), and while ``hresetn`` is low no acknowledge rises, so ``hresetn`` alone never cuts a handshake (Mahimahi-FKF Specification, section 7)
     - ``control +cut +clk_ns=21.75`` (a ``COMMIT`` write as the third transfer after the release)
   * - S31
     - ``hresetn`` inside a commit handshake, with ``clk`` stopped between the compute side's sight of the acknowledge and its take, left the two sides out of step: each request was answered by the acknowledge of the handshake before it, every handshake was voided, ``COMMIT`` read 1 again every three ``hclk`` cycles and every ``COMMIT`` write waited, until the next ``rst_n``
     - Serious
     - As S30
     - ``control +cut`` at ``clk`` 7.52 ns and 6.66 ns (fail on the RTL before the mend)
