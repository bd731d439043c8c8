.. ==========================================================================
.. specification.rst: Mahimahi-FKF block specification
.. ==========================================================================

##############################
Mahimahi-FKF Specification
##############################

1 Design
========

Mahimahi-FKF is a frequency-wavenumber (f-k) velocity filter for one
32-channel section of a DAS fiber. A block is 32 channels by 64 time samples,
taken with a periodic Hann window at a hop of 32 samples. The block is
transformed in time and then across channels, masked to an apparent-velocity
fan with up to eight power-tracking notches, transformed back, and
overlap-added with the section's tail from the previous block. A DMA neighbor
streams the window and the section state (the overlap tail, the eight smoothed
notch powers and their bin tags) into the block and takes back the finished
hop and the new state, so the block keeps no state for any section. One
instance covers about 2,048 channels at 2 kHz.

The block is one flat IHP SG13G2 macro, sign-off level and top module
``fkf``. It runs its compute logic on ``clk`` at 133 MHz (7.52 ns) and its
AHB-Lite slave on ``hclk`` at 100 MHz. It contains one radix-2 butterfly lane
working out of a 64-entry flop register file and eight
RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs. The ports, streams and registers are
specified in the interface document. This document gives the arithmetic, the
schedule, the units and the physical plan.

2 Data Flow and Schedule
========================

2.1 Passes
----------

The window enters on the west edge. The ingress unit applies the Hann window
and writes it channel-major into one of two window buffers. The lane then
runs three passes over the block.

1. Forward time pass. For each channel, the 64 windowed samples are loaded
   from the window buffer, transformed, and the 64 bins are stored to the
   working memory.
2. Channel pass. For each of the 64 frequencies, the 32 channels are loaded,
   transformed across channels, masked and notched, transformed back and
   stored to the same place.
3. Inverse time pass. For each channel, the 64 bins are loaded and inverse
   transformed, and the real parts go to the egress unit, which adds the
   incoming tail to the first 32 samples and sends the hop and the new tail.

The channel pass measures each notch slot's bin and updates its smoothed
power from the tail header. The result header carries the updated powers.

2.2 Transform forms
-------------------

Every transform runs in place in the register file, one butterfly a cycle.
Decimation in time (DIT) takes its input in bit-reversed positions and leaves
natural order. Decimation in frequency (DIF) takes natural positions and
leaves bit-reversed order. The forms are chosen so that every load and store
matches the memory words, as the table shows.

================  ======  =====  =================================  ================================
Transform         Points  Form   Load into entry                    Result in entry
================  ======  =====  =================================  ================================
Forward time      64      DIT    sample t at bitrev6(t)             bin f at f
Forward channel   32      DIF    channel c at base + c              bin k at base + bitrev5(k)
Inverse channel   32      DIT    (in place after the mask)          channel c at base + c
Inverse time      64      DIT    bin f at bitrev6(f)                sample n at n
================  ======  =====  =================================  ================================

A 64-point time transform's first-stage pairs are (t, t+32), which one read
of both macros of a window buffer delivers, and its last stage writes bins f
and f+32 into one working-memory word. The load of a time transform therefore
overlaps its first stage and its store overlaps its last stage. The register
file's two halves of 32 entries (base 0 and 32) alternate in the channel
pass, so one frequency is stored and the next loaded while the other half
computes.

2.3 Cycle budget
----------------

The budget below is for LANES = 1 with no stream stalls and no notch slot
enabled. The measurements of the slots come on top of it.

===============================  ===================================  ========
Pass                             Cycles per transform                 Cycles
===============================  ===================================  ========
Forward time, 32 transforms      192 butterflies, 25 changes          6,944
Channel, 64 frequencies          160 butterflies, 32 mask and waits   12,288
Inverse time, 32 transforms      192 butterflies, 25 changes          6,944
Pass changes and drain           3 x 50                               150
Total                                                                 26,326
===============================  ===================================  ========

The block period is the spacing of successive block completions, a block
being completed in the cycle in which its last result beat is taken. With
streams that never stall and no slot enabled it is 26,126 cycles with
LANES = 1 and 13,258 with LANES = 2 (runs period1 and period2 of the unit
testbench ``fkf_top_period_tb``).

The mask unit measures the power of each enabled slot serially, at the
slot's frequency, and the channel pass waits for it. A measurement takes 40
cycles, plus 18 - 2E scaling steps (2E - 20 from E = 10, where E is the
bin's number of halvings of section 4.7), plus ``SMOOTH_SHIFT``, so at most
73 cycles. With LANES = 1 each one adds its length to the block period.
With LANES = 2 a measurement can overlap the other lane's transforms, so
each adds at most its length. The block period therefore moves from block
to block with the data. Eight slots on one frequency with
``SMOOTH_SHIFT`` = 15 and zero windows give the longest period, 26,710
cycles with LANES = 1 and 13,842 with LANES = 2 (runs period1 and
period2). The configuration of the testbench's workload run gives 26,174
and 13,306 cycles, and that run holds the design to these figures. The
requirement of 32,768 cycles per block is met in every case, with 18% in
reserve at the longest period.

The sizing parameter LANES (1 or 2) replicates the lane and its register
file. The lanes take alternate transforms of each pass, and the mask phases
keep ascending frequency order.

3 Units
=======

The units are listed with their size for LANES = 1. The estimates were made
before the RTL; the measured counts come from the first synthesis (run
``synth-lanes1`` in the run records), with registers kept.

==================  ====================  =================================================  =========  ========  =========  ========
Unit                Module                Function                                           Est.       Est.      Measured   Measured
                                                                                             cells      flops     cells      flops
==================  ====================  =================================================  =========  ========  =========  ========
Register file       ``fkf_regfile``       64 x (16+16) bits, 4 read and 4 write ports, a     7,500      2,048     18,987     2,048
                                          clock gate per entry
Butterfly lane      ``fkf_lane``          DIT or DIF butterfly, twiddle ROM, block           4,900      450       7,741      727
                                          scaling, 6 cycles from read to write-back
Sequencer           ``fkf_sequencer``     Pass and stage schedule, addresses, exponent       3,000      400       5,382      1,009
                                          tables, load and store paths
Ingress             ``fkf_ingress``       Window stream, Hann window, corner turn            2,000      250       2,005      228
Input buffers       ``fkf_input_buffer``  Four SRAM wrappers                                 1,500      500       787        568
Working memory      ``fkf_work_memory``   Four SRAM wrappers and the bank crossbar           2,500      700       1,437      560
Mask and notch      ``fkf_mask``          Velocity fan, edge gain, eight notch slots         3,500      700       3,763      751
Egress              ``fkf_egress``        Tail header, overlap-add, result stream            2,700      850       1,716      541
Stream ports        ``fkf_skid``          Three two-entry skid buffers                       (egress)   (egress)  1,566      399
Control             ``fkf_control``       AHB-Lite slave, commit, configuration and          3,500      1,100     4,473      1,567
                                          status crossing
Top and wrappers    ``fkf`` and others    Clock gates, synchronizers, reset cells            300        30        356        0
Total                                                                                        31,400     7,028     48,538     8,485
==================  ====================  =================================================  =========  ========  =========  ========

The register file is the difference. Its four 64:1 read selects of 32 bits
map to AND-OR cells with about 3,800 buffers, where the estimate counted
2,688 mux4 cells, so its cell count is 2.5 times the estimate while its area
(268,978 um2) is close to the estimate's. The lane carries addresses and
flags through its five pipeline stages and splits each multiply over two
cycles, which adds about 280 flops. The control unit holds four copies of
the configuration (fabric, held, staged and working) and two of the report.

The lane reads two operands, forms the sum and difference (DIF), multiplies
one operand by the twiddle in two pipeline stages, adds and subtracts (DIT),
rounds both scaling candidates, and writes both results back, six cycles in
all. Read ports 0 and 1 and write ports 0 and 1 belong to the lane. Read
ports 2 and 3 feed the store path and the mask unit, and write ports 2 and 3
take the load path and the mask unit's results. The read address and the
write enables, addresses and data of ports 2 and 3 are registered at the
register file (``fkf_regfile_port``). A unit requests a read one cycle
before it takes the data, and a write through these ports lands one cycle
after its request. The sequencer orders
butterflies so that a stage never reads a result less than six cycles old,
and waits where it cannot.

4 Arithmetic
============

4.1 Number formats
------------------

Samples, register-file entries and twiddles are Q1.15 (signed 16-bit
integers over 32,768). An entry holds the real part in bits 31:16 and the
imaginary part in bits 15:0. The reference model defines every step below
bit-exactly, and the RTL matches it on every output. Round half up means
adding half an LSB of the result and shifting right arithmetically.

4.2 Window
----------

The periodic Hann coefficients are unsigned Q1.16 (17 bits):

* ``w[n] = floor(32768 (1 - cos(2 pi n / 64)) + 0.5)`` for n = 0 to 32, so
  ``w[0] = 0`` and ``w[32] = 65536`` exactly.
* ``w[n + 32] = 65536 - w[n]`` for n = 1 to 31, so that ``w[n] + w[n + 32]``
  is exactly 1.

The windowed sample is ``(x * w[t] + 32768) >> 16``.

4.3 Twiddles
------------

The twiddle ROM holds ``C[m] = min(32767, floor(32768 cos(2 pi m / 64) +
0.5))`` for m = 0 to 16. ``W64^m`` for m = 0 to 31 has real part ``C[m]``
(m up to 16) or ``-C[32 - m]``, and its sine is ``C[16 - m]`` (m up to 16) or
``C[m - 16]``, with 0 for m = 0. The forward twiddle is (cos, -sin) and the
inverse twiddle (cos, +sin). A 32-point transform uses ``W64^(2j)``.

4.4 Butterflies
---------------

Stage s of an N-point transform (N = 64 or 32) pairs entries ``base + j`` and
``base + j + span`` for every group base (a multiple of ``2 span``) and j
below span. Its twiddle is ``W_N^(j N / (2 span))``. DIT stages have span 1,
2, 4 and so on; DIF stages have span N/2, N/4 and so on.

A DIT butterfly on top a, bottom b and twiddle w forms the exact product
``p = b w`` and writes ``(a 2^15 + p)`` and ``(a 2^15 - p)``. A DIF butterfly
writes ``(a + b) 2^15`` and ``(a - b) w``. Each part of each result is shifted
right by 15, or by 16 when the stage is halved, with round half up, and
saturated to 16 bits. A saturation here is counted as a transform saturation
(``STATUS.XFORM_SAT``). It does not occur for any input that section 4.5
allows, and the model reports it.

4.5 Block floating point
------------------------

Each transform has a 4-bit exponent, the number of its stages that were
halved. The results of stage s+1 are halved when any result of stage s has
``|re| + |im| >= 16384`` (0.5). The bound keeps every value's modulus below 1,
so a radix-2 stage with at most one halving cannot overflow. The first stage
takes its decision from the transform's inputs by the same bound:

* forward time transform: any windowed sample of the channel, recorded by
  the ingress as it writes the window buffer (0 for a window replaced by
  zeros);
* forward channel transform: any aligned point loaded for that frequency;
* inverse channel transform: any point after the mask;
* inverse time transform: any point that alignment shifts by 0 or 1, by its
  aligned value. A point shifted by 2 or more does not count, because its
  aligned ``|re| + |im|`` stays below 0.5 whenever its own modulus is below 1.
  This lets the decision be recorded per channel during the channel pass's
  stores.

The decision is applied at write-back: the lane rounds both candidates and
the write-back stage selects one. Results reach write-back in issue order, so
stage s's decision is complete when the first result of stage s+1 arrives,
and block scaling adds no wait at a stage boundary.

Between passes, values are aligned to the largest exponent of the previous
pass: a point of a transform with exponent e is shifted right by ``E_max -
e`` with round half up, on the load path.

4.6 Mask and notches
--------------------

For bin (f, k), with ``Fa = min(f, 64 - f)`` and ``Ka = min(k, 32 - k)``:

* the bin is inside the fan when ``256 Fa >= VEL_LO Ka`` and, unless
  ``VEL_HI`` is 0xFFFF, ``256 Fa <= VEL_HI Ka``;
* an inside bin is a lower edge when ``Fa >= 1`` and ``256 (Fa - 1) < VEL_LO
  Ka``, and an upper edge when ``VEL_HI`` is not 0xFFFF, ``Fa <= 31`` and
  ``256 (Fa + 1) > VEL_HI Ka``;
* the gain is 0 outside, 1/2 on an edge (each part shifted right by 1 with
  round half up) and 1 elsewhere.

The mask depends only on Fa and Ka, so ``M(f, k) = M(-f, -k)``, row f = 32
and column k = 16 included, and the output stays real.

A notch slot whose new smoothed power exceeds ``NOTCH_THRESHOLD`` zeroes its
canonical bin and the mirror bin in that block. The canonical bin is (f, k)
itself when f is 1 to 31, or when f is 0 or 32 and k is at most 16, and the
mirror otherwise. It has f of at most 32, and frequencies are processed in ascending order, so the decision
is always made before the mirror frequency ``64 - f``. For f = 0 and 32 both
bins are in one frequency, and the decision is made before either is
written.

4.7 Notch power
---------------

The instantaneous power of a slot is measured on the forward channel
transform's bin before the mask. With mantissas re and im and ``E = E_time +
e_forward(f)``, the number of halvings so far with alignment included:

* ``q = re^2 + im^2``;
* ``p = q << (2E - 19)`` when 2E is at least 19, else ``p = (q + 2^(18 - 2E))
  >> (19 - 2E)``;
* p is limited to ``2^32 - 1``.

The power LSB is therefore 2^19 input LSB squared, the same for the header,
``NOTCH_THRESHOLD`` and ``NOTCH_POWERn``. A slot's old power is the tail
header's power when the header's tag equals the slot's tag, and 0 otherwise,
so a reprogrammed slot starts afresh in every section. With S =
``SMOOTH_SHIFT``, the new power is p when S is 0, and ``old + ((p - old +
2^(S-1)) >> S)`` otherwise.

4.8 Output
----------

Sample n of the inverse time transform of channel c has the real mantissa r.
With ``sh = E_time + E_channel + e_inverse(c) - 11`` (the 11 accounts for
the 1/32 and 1/64 of the two inverse transforms), the sample is ``r << sh``
when sh is at least 0, and ``(r + 2^(-sh-1)) >> -sh`` otherwise. The hop
sample n is this value plus tail sample n, and the new tail sample n is the
value for sample n + 32. Each is saturated to 16 bits once. A saturation
sets ``STATUS.OUTPUT_SAT`` and is counted in ``SAT_COUNT``, which gives the
block's number of saturated hop and new tail samples once its last result
beat is taken. The count is kept in 12 bits, since a block has 2,048 output
samples. The mask never raises a bin, so at most 768 new tail samples of a
full-scale window can saturate and the count stays at or below 1,792 (model
check ``output_energy``). The egress counts the saturated samples of each
pair as they are summed. A block is completed when its last result beat
is taken at the result port, behind the port's two-entry buffer, and the
egress registers that as ``block_done`` in the next cycle, which loads the
count into the report and clears it. No pair of the next block is summed
before its header has left, so the count of one block never takes a
sample of the next.

4.9 Accuracy
------------

With the pass-through configuration (``VEL_LO`` = 0, ``VEL_HI`` = 0xFFFF, no
notches), the hop equals the input samples within 24 LSB, with an RMS error
below 4 LSB, for signals whose peak is at most -8 dBFS (13,045). The model
check ``passthrough`` holds these bounds on two plane waves in noise with a
peak of 14,654.

5 Memories
==========

5.1 Window buffers
------------------

Each input window holds 2,048 real 16-bit samples in two macros. Window
buffer A is ``u_ib_a0`` (time 0 to 31) and ``u_ib_a1`` (time 32 to 63), and
window buffer B is ``u_ib_b0`` and ``u_ib_b1``. Sample t of channel c is at
address ``8c + (t mod 32) / 4`` in lane ``t mod 4``. The ingress writes one
16-bit lane a cycle with the bit mask, so a beat takes four cycles and a
window 2,048 cycles. The forward time pass reads both macros of a buffer at
one address, which gives four first-stage pairs (t, t+32).

5.2 Working memory
------------------

The working memory holds 2,048 complex points of 32 bits in four banks,
``u_wm0`` to ``u_wm3``. Point (c, f), with ``f' = f mod 32``, is stored in
bank ``(c + f') mod 4`` at address ``8c + floor(f' / 4)``, in the low half
for f below 32 and in the high half otherwise. A row access (fixed c) reads
or writes one word, bins f' and f'+32, with both halves useful. A column
access (fixed f) reaches channels c and c+1 in two different banks in one
cycle, and column stores use half-word writes. A load and a store in the same
cycle use disjoint banks. The sequencer enforces this, and an assertion in
the bank crossbar fails on any conflict.

5.3 SRAM wrapper
----------------

Every macro sits in ``fkf_sram``. The wrapper registers every input, ties
``A_DLY`` to 1 as the macro's datasheet recommends and the BIST inputs to 0,
and captures ``A_DOUT`` in a register with no logic in between. ``A_MEN``
passes one gate after its register, which holds it low while ``test_mode`` is
1, so shifted data never reaches the arrays. The bit mask is driven in
groups, two per working bank and four per window macro, to save channel
tracks. Read data is available two cycles after the request.

6 Interfaces
============

The ports, streams, registers, resets and crossing are specified in the
interface document. Each stream is registered at the boundary with a
two-entry skid buffer (``u_win_port``, ``u_tail_port``, ``u_res_port``),
so no port reaches another port or a deep cone. Each stream's budget applies
to all of its ports in both directions, so ``win_ready`` has a 3.0 ns output
delay and ``res_ready`` a 3.8 ns input delay.

7 Clocks, Resets and Modes
==========================

The two clocks, ``clk`` (7.52 ns) and ``hclk`` (10.0 ns), are asynchronous.
The only data that cross are the held configuration set, the take flag and
the status report, each held stable while the other domain captures it with
an enable from a two-stage synchronizer. The request, acknowledge and
``COMPUTE_RESET`` indication cross through ``fkf_sync``. The held copies have
no reset, so a reset in one domain cannot change data that the other domain
is capturing.

Two rules keep the handshake in step across a pulse of ``rst_n`` of any
width. The compute side raises its first request after the release only
once ``settle_count`` has run 16 ``clk`` cycles and set ``compute_alive``
(the flop behind ``COMPUTE_RESET``), so that its acknowledge
synchronizer has left its reset value and any handshake that the fabric
side still runs or answers from before the reset is seen, and waited for,
first. This holds while ``hclk`` runs at least 1/7 as fast as ``clk``. The
compute side keeps a request up until it has seen the acknowledge, so in
operation the fabric side sees each request for at least two cycles after
the start of its handshake. A request that falls sooner was raised before
a compute reset, and the fabric side returns that handshake's take flag to
the pending commit (``handshake_void``), since the commit still read as
pending when ``rst_n`` fell (interface, section 4).

``rst_n`` is asserted asynchronously and released through ``fkf_reset_sync``.
``hresetn`` is released in step with ``hclk`` by the system, so the fabric
domain uses it directly and its release is timed as an input (recovery and
removal) against ``hclk``. This lets the slave take an address phase in the
first cycle after reset.

The fabric side's half of the handshake (``u_request_sync``,
``acknowledge`` and ``handshake_age``) is reset only while both resets are
asserted, through an sg13g2_or2_1 (``u_handshake_reset``) that joins
``hresetn`` and ``rst_sync_n``. While ``hresetn`` alone is low,
``acknowledge`` follows a falling request but does not rise. A handshake
that runs when ``hresetn`` falls therefore runs to its end on both sides,
and a request raised during the reset waits for the release, so the two
sides stay in step with ``clk`` at any rate or stopped and for a pulse of
any width. In that time ``handshake_start`` loads only registers that
``hresetn`` holds, and ``take``, which the compute side reads only under an
acknowledge. The join's release by ``rst_sync_n`` is asynchronous to
``hclk`` and bounded only as a crossing. It is safe because the request
stays low for 16 ``clk`` cycles after it, so the input of each register
of the half equals its reset value.

The modes are ``func`` and ``shift``. In ``shift``, ``clk`` and ``hclk`` both
run at 25 MHz (40 ns), ``scan_en`` and ``test_mode`` are 1, the reset
synchronizer is bypassed so that the compute reset comes from its port, and
SRAM enables are held off. There are eight chains. Seven hold the ``clk``
registers and one holds the ``hclk`` registers, so no chain crosses a clock
domain and no lockup latch is needed. No chain ends on a synchronizer's first
stage. In ``func``, ``scan_en`` and ``test_mode`` are 0 by case analysis.

``STATUS.BLOCK_DONE`` (release 1.2) is made in the fabric domain from the
captured copy of ``BLOCK_COUNT``, so it adds no crossing. A flop
(``block_count_seen``) holds bit 0 of the copy from the cycle before, and the
flag is set in any cycle in which the two differ. This rests on a report
moving ``BLOCK_COUNT`` by at most one outside the resets, because a result
takes 518 ``clk`` cycles and a report follows the last within 32 ``hclk``
cycles while ``hclk`` runs at least 1/16 as fast as ``clk`` (interface,
section 5). The testbench asserts in every run that
blocks complete more than 40 ``hclk`` periods apart, and its register reads
40 ``hclk`` cycles after each block end check the report side. A reset that returns the count to 0 sets the flag when the count
was odd, and the first report after ``hresetn`` sets it when the count is
odd, as the interface gives.

Clock gating uses ``fkf_clock_gate`` around sg13g2_slgcp_1, with its test
enable driven by ``scan_en``. Each register-file entry has its own gate, and
each unit has a gate for its idle state.

8 Physical Plan
===============

8.1 Outline
-----------

The die is 1.6:1 with the short edges west and east, and the core is inset
20 um on every side. Starting utilization is the standard-cell area of the
scan netlist entering placement plus the macro area, over the core area, and
it is 53%. The floorplan script computes the die from the measured cell area,
and every position below from the core edges. The outline is fixed at RTL
freeze.

RTL freeze. The RTL is frozen at commit 47200f5, the last change to
``rtl/``. The outline that it gives, read from the floorplan log of the
routed run ``route-3`` (section 9 and the run records), is:

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Standard cells, synthesis (LANES = 1)  48,514 cells (sign-off, size)
Standard-cell area, scan netlist       955,198 um2
Macro area, eight SRAMs                745,444 um2
Starting utilization                   53.00%
Core                                   2,281.92 x 1,406.16 um
Die                                    2,322.24 x 1,451.52 um
Die aspect, west to east               1.600:1
=====================================  ==============================

The core's lower-left corner is (20.16, 22.68) um: the 20 um inset is
rounded up to the rows' and sites' grid. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, named in its
commit message.

8.2 Macros
----------

The macros are 784.48 um wide and 118.78 um high, with every signal pin on
Metal2 along the bottom edge. They are placed as one row along the north edge
and one column along the east edge, each facing its pins to the logic or to a
channel that opens west. The table gives each macro's lower-left corner, with
W and H the core's width and height, a 4 um clearance to the core edge,
10 um between back-to-back macros and 100 um channels.

===========  =======================  ===========  ===========================  =========================
Instance     Role                     Orientation  Lower-left (um)              Pins face
===========  =======================  ===========  ===========================  =========================
``u_wm0``    Working bank 0           R0           (W - 1,582.96, H - 122.78)   South, into the core
``u_wm1``    Working bank 1           R0           (W - 788.48, H - 122.78)     South, into channel C0
``u_wm2``    Working bank 2           MX           (W - 788.48, H - 341.56)     North, into channel C0
``u_wm3``    Working bank 3           R0           (W - 788.48, H - 470.34)     South, into channel C1
``u_ib_b0``  Window B, time 0-31      MX           (W - 788.48, H - 689.12)     North, into channel C1
``u_ib_b1``  Window B, time 32-63     R0           (W - 788.48, H - 817.90)     South, into channel C2
``u_ib_a0``  Window A, time 0-31      MX           (W - 788.48, H - 1,036.68)   North, into channel C2
``u_ib_a1``  Window A, time 32-63     R0           (W - 788.48, H - 1,165.46)   South, into the south band
===========  =======================  ===========  ===========================  =========================

Channels C0 to C2 carry the signals of the two macros that face them. At
about 144 signals a macro, 288 signals need about 87 um of Metal3 and Metal5
tracks at 70% use, so 100 um leaves room for the wrapper registers.

8.3 Regions and pins
--------------------

The register file and lane sit in one region at the center north, beside the
mouths of C0 to C2, from a band of 100 um left free over the control unit up
to the registers of ``u_wm0``. Their region is sized at a cell density of
0.52, where the other units take 0.65, because a flop file whose every bit
feeds four 64:1 read selects needs more wiring than placement area. A
routing strip of 30 um with a soft placement blockage separates the region
from the SRAM column and carries the channel buses from north to south.
The mask unit takes a strip on the west side of the region over its full
height, and the sequencer a strip west of the mask unit, so that the mask
unit's notch power header to the egress unit runs west and not through the
gap under ``u_wm0``. The register strip under ``u_wm0`` is 80 um high and
the one under ``u_ib_a1`` 40 um, and the band below it under the SRAM
column takes no cells. The ingress sits at the lower west beside the
``win_*`` pins and writes the window buffers through the south band and C2.
The egress sits at the upper west beside the ``tail_*`` and ``res_*`` pins.
Control sits at the south edge west of center, beside the AHB pins. Buses
that cross the die are registered at both ends. With these regions, global
routing of the final layout ends with no overflow (``runs/congestion.rst``).

On the west edge, from north to south, are ``res_*``, ``tail_*``, ``clk`` and
``rst_n``, then ``win_*``. On the south edge, from west to east, are the
AHB-Lite ports with ``hclk`` and ``hresetn``, then the test ports. The north
and east edges have no pins.

8.4 Clock tree
--------------

``clk`` enters at the middle of the west edge. A trunk of large buffers runs
east to the center of the logic region and branches by region. IHP's fanout
limit of 8 applies to the tree, so leaves are clustered by eight. Three
arrival groups are planned at the slow corner, all within the 2.7 ns cap, as
the table gives.

========================  ============================  =====================================
Sinks                     Planned arrival               Reason
========================  ============================  =====================================
Core registers            2.2 to 2.5 ns                 Leaves room under the cap
Stream port registers     2.55 to 2.7 ns                The DMA neighbor balances its port
                                                        registers to 2.7 ns
SRAM clock pins           About 1.0 ns ahead of their   SRAM input hold is up to 1.38 ns at
                          wrapper registers             the slow corner
========================  ============================  =====================================

Register-to-register hold is fixed in the data paths. ``hclk`` enters on the
south edge and drives only the control unit.

The stream port budgets of section 8.6 count from the DMA neighbor's port
registers, which the neighbor balances to 2.7 ns at the slow corner. The
block's SDC and sign-off count them instead from the ``clk`` register whose
arrival lies nearest the mean over all the block's ``clk`` registers, about
2.37 ns, so the stream port registers are built close to 2.7 ns and the
stream ports are also timed against the neighbor. The stream port report
(``make reports``) replaces every stream port's delays by the same delays
against a clock whose latency is the neighbor's arrival. That arrival is
2.70 ns at the slow corner. At the fast corner it is not given by the
requirements, and the report takes the neighbor's tree to scale between
the corners as the block's own does: 2.70 ns times the mean arrival of the
block's stream port registers at the fast corner over that at the slow
corner, 1.131 ns over 2.612 ns on the final layout, which gives 1.17 ns.
Every stream path must meet setup and hold against both figures, and the
report states how far each figure can move before a path misses.

8.5 Power grid
--------------

VDD and VSS use Metal1 rails and TopMetal1 vertical straps, 6 um wide with
one strap of each net every 100 um. The TopMetal1 straps are the block's
supply pins, and the chip's TopMetal2 grid lands on them. Each rail joins a
strap of its net through a via stack of four cuts, so that the stacks leave
Metal2 to Metal5 under the straps free for signals. Metal5 horizontal
straps, 2 um wide every 20 um, stand over the SRAMs only and cross their
Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), which join VDD
and VSS. The static drop must stay within 3% on each rail.

8.6 Timing budgets
------------------

The table gives the paths that set the floorplan and the RTL pipeline at the
slow corner, with 5% OCV and 225 ps of setup uncertainty.

=================================  =========================================================
Path                               Budget
=================================  =========================================================
SRAM A_DOUT to capture register    5.2 to 5.5 ns clock to output, one buffer, no logic
Register to SRAM inputs, setup     Register, buffers and channel wire only
Register to SRAM inputs, hold      Up to 1.38 ns (slow) and 0.64 ns (fast), met by the early
                                   SRAM clock and wrapper delay cells
Register-file read                 Address register at the file, 64:1 read multiplexer and
                                   operand register
Lane                               Two cycles for the multiply, one each for the pre-add,
                                   post-add, rounding and write-back
Register-file write                Result register, 4:1 port select and entry flop
Stream ports                       3.0 ns (window), 3.4 ns (tail), 3.8 ns (result)
AHB-Lite ports                     4.0 ns in and 5.0 ns out against ``hclk``
=================================  =========================================================

8.7 Spare cells
---------------

From release 1.1 the base layers hold spare cells, so that a later fix can
be made in the metal and via layers alone. They are placed by the ECO of
release 1.1 after its new logic cells and before routing, and no cell of
release 1.0 moves. The spares stand in ten clusters: one in the region of
each unit (lane, register file, sequencer, mask, control, egress and
ingress) and one at each stream port skid buffer (``u_win_port``,
``u_tail_port`` and ``u_res_port``). The control unit's ``hclk`` registers
lie among its ``clk`` registers, so the AHB side shares the control
cluster.

A cluster is centred on the area-weighted centre of its unit's cells, which
are found by the unit's instance name prefix. Its cells take the free sites
nearest that centre, the tie cells first and then the widest cells, and
every one must lie within 150 um of the centre in x and in y. A site is free
where only a fill cell stands. The fill cells under a spare are removed and
all others keep their names and places.

Each cluster is built from kits. The kit holds what a small fix needs, as
the table gives. The logic of release 1.0 is x1 almost throughout, so a gate
spliced into it is x1, with the least input load and leakage. The x2
inverter, NAND and NOR drive the longer wire from the cluster to a fix
farther out in the region. The flop is the scan flop that replaced the
design's x1 flops.

=============  ====================  ========  =====================================
Kind           Cell                  Per kit   Inputs tied
=============  ====================  ========  =====================================
Inverter       sg13g2_inv_1          2         A low
Inverter x2    sg13g2_inv_2          1         A low
NAND           sg13g2_nand2_1        2         A high, B low
NAND x2        sg13g2_nand2_2        1         A high, B low
NOR            sg13g2_nor2_1         2         A and B high
NOR x2         sg13g2_nor2_2         1         A and B high
Multiplexer    sg13g2_mux2_1         1         A0 low, A1 high, S low
AND-OR         sg13g2_a21o_1         1         A1, A2 and B1 high
Scan flop      sg13g2_sdfrbpq_1      1         D, SCD and SCE low, RESET_B high
=============  ====================  ========  =====================================

Every spare input is tied to an sg13g2_tielo or sg13g2_tiehi of its
cluster. A tie drives at most eight inputs, the kit's fanout limit, as the
ties of release 1.0 do, so a kit needs about four ties (11 inputs tied low
and 14 high), and each input takes the nearest tie of its value with room. Each input takes the value that gives
its cell the lowest leakage in the typical Liberty, and the output is then
static. A spare flop's reset is released, so its output settles low at its
first clock edge and stays low. Outputs are left open. The gates, the tie
cells and the tie nets are marked dont_touch. The spare flops are not,
because the clock tree builder stops at a dont_touch flop.

The clusters take kits in proportion to their unit's cell count, with at
least one each, so that the spares come to 1% of the logic cells of release
1.0. Fill cells and antenna diodes are not counted. The trial of the spare
stage on the 1.0 layout of route-9 (``make eco-spares-trial``) gave the
clusters below. Its 657 spares, ties included, are 1.03% of the 63,592
logic cells (63,584 standard cells and the eight SRAMs), and 2,321 fill
cells gave way.

==========  ==========  ====  ===========  ============================
Cluster     Unit cells  Kits  Spare cells  Centre (um)
==========  ==========  ====  ===========  ============================
lane        7,390       7     107          (1,308.2, 745.4)
regfile     16,116      16    242          (942.0, 777.7)
sequencer   5,298       5     76           (375.6, 773.7)
mask        3,934       4     61           (533.9, 766.1)
control     4,394       4     61           (812.5, 123.5)
egress      2,102       2     31           (144.3, 1,143.5)
ingress     1,973       2     31           (75.4, 430.1)
win_port    469         1     16           (70.0, 116.6)
tail_port   468         1     16           (49.9, 1,178.1)
res_port    462         1     16           (66.0, 892.6)
Total       42,606      43    657
==========  ==========  ====  ===========  ============================

Every spare instance and net is named ``spare_`` followed by its cluster
(``spare_egress_nand2_3``, ``spare_egress_zero_1``), so that sign-off
exceptions and pictures can select them by pattern.

A spare flop's clock pin is wired to an existing leaf net of the clock
tree. A leaf is a net whose loads are all clock pins of flops or clock
gates, and whose driver reaches the clock port through buffers, delay cells
and pairs of inverters, so gated clocks and the SRAM clock buffers are no
leaves. Each flop takes the nearest leaf of its own clock that has fewer
than 8 sinks and clocks cells of the same unit, or of another unit where the
unit has none with room, so that the fanout limit of 8 holds and the wire
to the leaf stays short. A leaf may also feed clock gates, and a spare flop
on such a leaf arrives about a gate's delay early, 2.12 to 2.24 ns against
the core registers' 2.27 to 2.47 ns. A fix that uses a spare flop is timed
with the arrival that it has. The clock is ``clk``, except for
every second flop of the control cluster, which takes ``hclk``. The control
cluster therefore holds flops of both clocks. In the trial the 43 spare
flops joined 35 leaf nets, at up to 121 um from a pin of the net, and those
nets are routed again by the ECO.

A later metal-only change uses the spares as they stand. It cuts the
spare's inputs free of the tie nets and wires the inputs and the open output
to the logic in metal and vias. No base cell moves. A spare flop is already
on the tree, so using it changes no clock net or clock load. A spare flop is
on no scan chain. A fix that uses one must either splice it into the nearest
chain of its clock in metal (its SCD from the previous flop's output, its
output to the next flop's SCD and its SCE from ``scan_en``) or list it as
unscanned.

Release 1.2 takes 14 spare cells of the control cluster (section 8.9).
The cells left in each cluster after release 1.2 are given below. Only the
control cluster changed, and its two ``hclk`` flops are both used.

==========  ===========  ===============  ===========
Cluster     Spare cells  Used by 1.2      Left
==========  ===========  ===============  ===========
lane        107          0                107
regfile     242          0                242
sequencer   76           0                76
mask        61           0                61
control     61           14               47
egress      31           0                31
ingress     31           0                31
win_port    16           0                16
tail_port   16           0                16
res_port    16           0                16
Total       657          14               643
==========  ===========  ===============  ===========

The control cluster keeps its 13 ties and the following logic cells.

=============  ====  ====  ====
Kind           Kit   Used  Left
=============  ====  ====  ====
Inverter       8     2     6
Inverter x2    4     1     3
NAND           8     4     4
NAND x2        4     0     4
NOR            8     1     7
NOR x2         4     1     3
Multiplexer    4     1     3
AND-OR         4     2     2
Scan flop      4     2     2 (``clk``)
=============  ====  ====  ====

8.8 Engineering change
----------------------

Release 1.1 is made on the routed layout of release 1.0 (``route-9``) by a
chain of scripted ECO stages, not by a new run of the flow. The 1.0 sources
and scripts stay as they are, so the flow still builds the 1.0 layout byte
for byte, and the change of release 1.1 is a patch of the sources that is
applied to a copy. The new RTL is synthesized, and the fan-in cones of its
new registers and of the 1.0 registers whose next state changes are copied
into the 1.0 database. Registers match by name, and the cones end at
register outputs, at the nets behind the input buffers and at new tie
cells. The cells that fed only the old cones are then removed. The table
gives what the ECO keeps and what it may change.

==========================  ===================================================
Kept                        May change
==========================  ===================================================
Ports, pin shapes and       Nothing
their order, outline,
supply grid
Every 1.0 cell's place,     Cells that fed only the replaced cones are removed,
orientation and size        and fill cells give way to new cells
Clock tree of 1.0           New flops and spare flops join leaves that have
                            fewer than 8 sinks, and a new leaf buffer is added
                            only where no leaf of the clock has room
Scan chains                 Each new flop is spliced in beside a nearby flop of
                            its clock domain, so every functional flop stays on
                            a chain
Wires of 1.0                Nets whose pins changed are routed again
==========================  ===================================================

A new flop takes the nearest leaf of its unit's branch of the tree, then of
another core branch of the same clock, so that it arrives within the core
group. Only the ``hclk`` registers of ``SAT_COUNT`` found no ``hclk`` leaf
with room near the control unit, and they share one new leaf buffer. Timing
repair may only size new cells and buffer new nets. Sign-off's frozen check
holds the ECO's layout to the 1.0 DEF and lists every cell that was added,
removed or changed.

9 Size
======

The first synthesis of the full RTL gave the counts below (run records,
``synth-lanes1`` and ``synth-lanes2``).

========  =======  =========  =================  ================================
LANES     Cells    Registers  Cell area (um2)    Note
========  =======  =========  =================  ================================
1         48,683   8,483      796,477            Kept, nearest 32,000 cells
2         76,774   11,348     1,181,597          Over the 64,000-cell ceiling
========  =======  =========  =================  ================================

LANES = 1 is kept. Its cell area is within 2% of the plan's estimate of
809,000 um2, so the outline of section 8.1 follows from the measured area
without change to the plan.

8.9 Metal-only change
---------------------

Release 1.2 is made on the routed layout of release 1.1 (``eco-7``) in the
metal and via layers alone. No cell is added, removed, moved or resized, so
the base-layer masks of 1.1 serve unchanged. The change is mapped by hand
onto named spare cells of the control cluster, in the table
``eco/1.2/spares.txt`` that the ECO reads, and the table below sums it up.
The read path of the AHB-Lite slave is the tightest path of the fabric
domain, so each new term joins the read multiplexer at an input that had
slack to spare in release 1.1 (1.62 ns for ``ID`` bit 0, 1.05 ns for bit 6).

===============================  ==================================================
Spare cells                      Function
===============================  ==================================================
nor2_0, inv_1                    ``haddr[4]`` and ``haddr[2]`` low, ``haddr[3]`` low
nand2_5, nor2x2_0                Read of ``STATUS`` (``haddr[6:2]`` = 2)
a21o_3                           ``ID`` bit 0: the control-group term of
                                 ``hrdata[0]`` is forced high in word 0
nand2_1, nand2_2, inv_2          ``STATUS`` bit 6: the term of ``hrdata[6]`` reads
                                 ``BLOCK_DONE`` on a read of ``STATUS``
flop_hclk_0, invx2_1, mux2_2     ``block_count_seen`` and the step of bit 0
nand2_0                          Clear: ``write_status`` and ``hwdata[6]``
a21o_1, flop_hclk_1              Next value of the flag, set over clear, and the flag
===============================  ==================================================

The ECO runs as scripted stages on the routed 1.1 database, each saving its
own: the used inputs are cut from their ties, the table is wired, each used
flop is spliced into the ``hclk`` chain behind its nearest chain flop (its
``SCE`` and ``RESET_B`` from the nearest buffered nets of ``scan_en`` and
``hresetn`` with room), the touched nets are routed, and the antenna rules
are checked. A diode would be a base-layer cell, so none is added. The
``hclk`` chain then holds 678 flops.

The router also moves the wires of neighbouring nets. For the route, every
net that the ECO did not touch is therefore made special, so that the
router reads its wire as fixed and cannot rewrite it, and the stage checks
afterwards that each such wire is unchanged. Nets that only gained pins
keep their wires and get branches. Nets that lost a pin are routed again,
as are the held nets that pass within a track of a spare's output pin,
which would otherwise leave the router no access point. The mask layers
that changed are listed by ``make metal-masks``, which compares the 1.1
and 1.2 GDS layer by layer and fails on any base layer.

10 Sign-off Names
=================

The sign-off level is ``fkf``, configured by the sign-off configuration of
that name, which includes the specification's locked limits. Release 1.1
is signed off by the configuration ``fkf_eco`` (run name ``fkf-eco``), with
the same limits and settings, the patched sources, a frozen table that
holds its layout to that of release 1.0, and goals of its own for the
cells that the ECO adds, removes, resizes and moves. Release 1.2 is signed
off by ``fkf_metal`` (run name ``fkf-metal``), whose frozen table holds its
layout to that of release 1.1 with the base layers kept and no cell added,
removed, resized or moved. The modes are
``func`` and ``shift``, the clocks ``clk`` and ``hclk``, and the resets
``rst_n`` and ``hresetn``. The testbench's sustained-workload run prints
``FIGURE cycles_per_block N``, the steady-state count between successive
blocks, which sign-off records as ``bench_cycles_per_block``.

11 Power
========

11.1 Power of release 1.2
-------------------------

Sign-off's power check runs the sustained workload (``+test=workload``,
three blocks) on the final netlist with its extraction at the typical
corner, ``clk`` at 132.98 MHz and ``hclk`` at 100 MHz. On the 1.2 layout it
gives 64.08 mW (run power-1, the same figure as signoff-13). ``make
power-table`` splits that figure as the table gives. A register's clock pin
power is its power with every pin but ``CLK`` held still, and the rest of its
power is counted as register internal and data power.

=============================  =======  =======
Group                          mW       Share
=============================  =======  =======
Clock tree buffers and wires   17.87    27.9%
Clock gates                    6.65     10.4%
Register clock pins            18.75    29.3%
Register internal and data     8.66     13.5%
Combinational                  8.89     13.9%
SRAMs                          3.25     5.1%
Leakage                        0.02     0.0%
=============================  =======  =======

Two thirds of the power is in the clock network and the registers' clock
pins. Of the 8,662 registers, 2,869 are clocked in every cycle of their
clock although their value changes in fewer than 5% of cycles, and they take
14.8 mW. The largest such groups, with the fraction of cycles in which any
bit of the group changes (lower bound, from its busiest bit), are listed
below. The whole table, by unit and by register group, is in
``runs/reports/power_table_power-1.txt``.

==================================================  =====  =====  =====  ========
Register group                                      Flops  Clock  mW     Changes
==================================================  =====  =====  =====  ========
``u_control`` committed and reported values         456    clk    2.55   0.0000
(``cfg_*``, ``last_*``, ``block_count``)
``u_control`` fabric copies (``fabric_*``)          460    hclk   1.96   0.0000
SRAM wrapper registers, eight wrappers              1,128  clk    6.07   0.0333
Stream port skid entries (``out_data``,             390    clk    1.93   0.0082
``spare_data``)
``u_ingress.window_flags``                          64     clk    0.37   0.0000
==================================================  =====  =====  =====  ========

The register file's 2,048 entry flops are already behind per-entry clock
gates, whose clock runs at 4.1 MHz, but they still take 4.89 mW, of which
4.62 mW is data power. Each entry's write select passes port 0's data while
no port writes the entry, so every entry's data pins follow port 0's write
data, in 39% of cycles a bit.

The layout flow copies each RTL clock gate once for each cluster of at most
four of its registers, because ``sg13g2_slgcp_1`` is too weak to drive a
tree (section 8.4). The 99 RTL gates of 1.2 thus stand as 2,421 gate cells,
each clocked at the full rate.

11.2 Recovery in release 2.0
----------------------------

Release 2.0 keeps the function of 1.2 bit for bit and takes the levers
below, chosen from the table. The saving of each is estimated from 5.2 uW
for a held flop on ``clk`` (3.9 uW on ``hclk``) and 2.5 uW for a gate copy,
with the share of cycles in which the new gates open counted in the workload
run.

=====  =====================================================  =====  ===========
Lever  Change                                                 Flops  Saving
=====  =====================================================  =====  ===========
P1     Clock gates on registers that hold under an explicit   1,091  4.2 mW
       load condition: the control unit's committed,
       reported and fabric values, ``hrdata``, the ingress
       and egress counters, ``window_flags`` and the
       sequencer's job registers. The gate's enable is the
       load condition.
P2     Data-driven clock gates on the SRAM wrapper input      1,070  4.7 mW
       registers and the skid entries, which 1.2 loads in
       every cycle: a gate for each nibble opens when the
       nibble's new value differs from the held one.
P3     The register file's write select passes port 0 only    2,048  4.3 mW
       on port 0's own hit, so an entry's data pins stay
       still between its writes.
P4     The clock tree drives about 550 more gate copies and   --     Measured
       2,161 fewer register clock pins, so fewer leaf                at the tree
       buffers are needed.
=====  =====================================================  =====  ===========

P1 to P3 sum to about 13.2 mW before the cost of the new compare logic.
The 2.0 flow itself costs power: the 1.2 RTL laid out by it, with its 700
spare cells, takes 66.19 mW (run v2-1), so the estimate for 2.0 is about
53 mW against the goal of 54.4 mW (85% of 64.08 mW), a margin of about
1.3 mW. Levers left out: the SRAM output registers (512 flops, about
2.3 mW) keep the free-running clock, because the macro's read data arrives
about 5.4 ns into the 7.52 ns cycle at the slow corner and a compare in
front of a gate missed by 2.2 ns on the first placement. The SRAMs take
3.25 mW and are enabled only on access already. The lane's registers change
in about 20% of the cycles of their gated clock, so operand isolation there
would save little for its logic. 874 flops stay on free-running clocks.

On the outline of 1.2, which 2.0 keeps, the gates, their compare logic and
the spare cells raise the starting utilization from 53.0% to 53.8%.

Every new gate is an ``fkf_clock_gate`` whose test enable is ``scan_en``,
so scan shift clocks every register as in 1.2 and the eight chains are
unchanged. A gate in front of registers with an asynchronous reset also
opens while that reset is asserted, so the registers see a clock edge in
reset in simulation as they did on the free-running clock; the reset holds
them, so the edges change no value. Synchronizers, the reset synchronizer,
crossing flags, valid and ready flops that load in most cycles and small
groups with several load conditions stay on the free-running clock (362
flops). The stream port registers keep their arrival window of section 8.4
behind their gates.

Where a gate's enable is only "the new value differs from the held one",
a stuck-at-1 fault on the enable reloads the same value in every cycle and
cannot be detected, so about 169 such gates hold functionally redundant
faults.

The 2.0 RTL is proved against the 1.2 RTL by ``make equivalence-2-rtl``,
with clock gates read as enables: every output and every SRAM pin is equal
in every cycle from reset on, with ``scan_en`` and ``test_mode`` at 0. The
registers are left free rather than paired by name, because the gates that
open in reset make a paired proof compare register data while the reset is
asserted.

11.3 Spare cells of release 2.0
-------------------------------

Release 2.0 places its spare cells with the logic, after global placement
(``flow/spares.tcl``), rather than by ECO. Each unit cluster gets kits in
proportion to its cells, at least four in the control cluster, spread over
the cluster's cells by halving them along the longer side. A kit holds two
``inv_1``, one ``inv_2``, two ``nand2_1``, one ``nand2_2``, two ``nor2_1``,
one ``nor2_2``, one ``mux2_1``, one ``a21o_1`` and two scan flops. The
first flop of each control kit is on ``hclk``, the rest on ``clk``, so the
tree builder puts each spare flop on a leaf beside its cluster's registers.
Inputs are tied low and the flops' ``RESET_B`` high, with at most eight
loads a tie. The spare flops stay out of the scan chains until an ECO uses
them.

The table gives the spare cells of the 2.0 layout (run v2-10; v2-6 had the
same plan), 728 in all against the 657 of release 1.1, each kit with ties
of its own. The last repair of the layout moves one of them,
``spare_input_buffer_nor2_0``, one site east (section 11.4).

==============  ====  ========  ===========  ============  ==========  =====
Cluster         Kits  Inverter  NAND or NOR  mux2 or a21o  Flops       Total
==============  ====  ========  ===========  ============  ==========  =====
lane            9     27        54           18            18 clk      117
regfile         20    60        120          40            40 clk      260
sequencer       6     18        36           12            12 clk      78
mask            4     12        24           8             8 clk       52
control         4     12        24           8             4 clk,      52
                                                           4 hclk
egress          3     9         18           6             6 clk       39
ingress         2     6         12           4             4 clk       26
win_port        1     3         6            2             2 clk       13
tail_port       1     3         6            2             2 clk       13
res_port        1     3         6            2             2 clk       13
input_buffer    2     6         12           4             4 clk       26
work_memory     3     9         18           6             6 clk       39
Total           56    168       336          112           112         728
==============  ====  ========  ===========  ============  ==========  =====

11.4 Clock tree of release 2.0
------------------------------

Release 2.0 keeps the tree of section 8.4, the planned arrival groups with
it, and adds three steps for the gate copies in front of the stream port
registers (``flow/cts.tcl``, set in ``flow/config_2.mk``). On the first
layout that passed sign-off (v2-6) the port registers read 2.497 to
2.661 ns on sign-off's extraction, under the 2.55 ns of their window: the
three port branches stood a delay cell apart, and the step from the tree
stage's estimate to the extraction was -0.04 ns at the win port but
+0.15 ns in the register file region (Mahimahi-FKF Design Review, section
5, P2-9 to P2-11).

- Branches are balanced on their estimated arrival plus the step that
  v2-6 measured for each, in two passes, and each branch and group buffer
  then takes the strength (``buf_4``, ``buf_8`` or ``buf_16``) that brings
  its registers nearest the aim, since the smallest delay cell adds 0.07 to
  0.10 ns.
- Each gate copy of the stream ports, and each net of ungated port
  registers, gets delay cells ahead of its clock pin towards the latest of
  them; the port group is then aimed so that the middle of the ports' range
  lies at 2.625 ns, the middle of their window, once more after the new
  cells are legalized.
- The last repair on the routed database (``flow/eco.tcl``) can move the
  port group's clock by resizing its delay cells and add a delay cell ahead
  of a leaf, each by a value read from sign-off's extraction of the layout
  before. v2-9 moves the ports 0.035 ns earlier and delays one leaf of five
  win port registers, after v2-8 read 2.586 to 2.725 ns.
- The same repair gives the fanout tree of ``res_ready`` x4 buffers and
  inverters (v2-10): the flow's constraints count the stream ports from a
  core register near 2.35 ns, so the flow read that input as met while it
  missed the DMA neighbor's 2.70 ns by 0.209 ns on v2-9.

On sign-off's extraction of v2-10 (run signoff-18) the stream port
registers arrive at 2.563 to 2.685 ns and the core registers at 2.225 to
2.433 ns, and the clock report (``make report-clock``) now fails a group
outside its window; every stream port meets the neighbor at both corners
(``make report-ports``, ``res_ready`` +0.237 ns at the slow corner).

12 Release 3.0
==============

Release 3.0 is the 150 MHz speed grade of release 2.0: ``clk`` at 6.66 ns
with the function, outline and pins of 2.0 and two mends of its RTL
(section 12.5). Everything else of this specification holds as for 2.0,
with the changes below.

12.1 Constraints
----------------

The constraints take three options, each unset for releases 1.0 to 2.0,
which keep their constraints unchanged.

- ``FKF_CLK_PERIOD`` sets the period of ``clk`` (6.66 ns). The crossing
  bounds and the ``rst_n`` bound follow it.
- ``FKF_NEIGHBOR_TIMING`` times the stream ports against the DMA
  neighbor's port registers within the reference rule of section 8.4: each
  stream input's ``-max`` is raised by the neighbor's arrival (2.70 ns
  slow, 1.17 ns fast) less the reference's late arrival, 1.05 times the
  mean clock arrival, and each stream output's ``-min`` is lowered by the
  neighbor's arrival less the reference's early arrival, 0.95 times the
  mean. The flow's two-corner session takes the slow corner's ``-max``
  offset and the fast corner's ``-min`` offset; sign-off takes each
  corner's own. Before the tree the means stand for 2.24 ns and 0.97 ns.
- ``FKF_AHB_SETUP_ARC`` (2.8 ns) gives each AHB-Lite input a ``-max`` that
  leaves its path no more than that setup arc in the timing models: 10.0 ns
  less the 0.3 ns uncertainty, the arc, and 1.05 times the mean ``hclk``
  arrival, and at least the 4.0 ns of section 8.6.

12.2 Floorplan
--------------

The floorplan of 2.0 holds, with one addition (``WM0_MOUTH``): a soft
blockage of 80 by 40 um in the register file's region under the west end
of ``u_wm0``, where that macro's buses turn down into the logic. Without
it, global routing of the 3.0 placement (v3-21) left two gcell edges over
capacity there on Metal3 and Metal5; the register file's region cannot
take a lower density (0.48 or 0.49 makes the regions overlap). With it
(v3-23), global routing leaves no overflow in the region and 10 gcell
edges elsewhere, each one track over and with free tracks.

12.3 Clock tree and last repair
-------------------------------

The tree of section 8.4 is built as in 2.0 without branch steps measured
on an earlier layout. The stream port registers are aimed at 2.60 ns at
the tree stage, from the step from the tree's estimate to extraction seen
on v3-4 to v3-9. The last repair (``flow/eco.tcl``, set in
``flow/config_3.mk``) then works from its own extraction of the layout:

- Ahead of its repair round it moves the port group to the middle of the
  2.55 to 2.70 ns window and gives delay cells to port clock nets under
  the window less 0.02 ns, and it takes series hold cells off a stream
  input that misses setup where hold keeps 0.05 ns.
- At its end a core clock round brings the core registers into 2.20 to
  2.50 ns, aimed 0.035 ns inside below and 0.015 ns above, by clock cells
  alone: a branch past the window is moved by resizing its buffer and
  delay cells, within its other end and without moving the other branches
  by more than 3 ps; then each node of the stock tree whose registers lie
  past the window takes the strength of its function that brings the
  registers below its parent nearest the window, with its loads' slew
  under 0.13 ns at the slow corner. Only the changed cells are legalized
  and their nets routed again, and a second round follows on the new
  extraction where the first changed a cell.

On sign-off's extraction of the 3.0 layout, v3-23 with the mends of
section 12.5 (signoff-26), the core registers arrive at 2.260 to 2.488 ns
and the stream port registers at 2.551 to 2.662 ns.

12.4 Spare cells of release 3.0
-------------------------------

The spare plan of section 11.3 holds unchanged: 728 spare cells in the
same twelve clusters and kits, with four ``hclk`` flops in the control
cluster (run v3-23), and the mends take none. The core spare flops arrive
at 2.282 to 2.414 ns and the stream port spare flops at 2.578 to 2.663 ns
(``make report-clock`` on signoff-26), inside the windows of their groups.

12.5 Mends
----------

The 3.0 RTL differs from 2.0's by ``eco/3.0/rtl.patch`` alone (``make
equivalence-3-rtl``), in three files:

- ``fkf_egress`` registers the block's completion (``block_done``) from
  the handshake of the result port behind ``u_res_port``, which the top
  level passes in as ``result_taken``, in place of its own handshake with
  that buffer (section 4.8).
- ``fkf_control`` sets ``compute_alive`` 16 ``clk`` cycles after the
  compute reset ends (``settle_count``), and the first request waits for
  it; the fabric side voids a handshake whose request falls within two
  cycles of its start (section 7).
- ``fkf_control`` resets the fabric side's half of the handshake only
  while both resets are asserted (``u_handshake_reset``), and raises no
  acknowledge while ``hresetn`` is low (section 7).

The layout is that of v3-23 with these mends wired in by functional ECO
(``eco/mend.mk``): the 2.0 netlist is laid out by the 3.0 flow as the base
and held to v3-23's DEF, and the ECO stages of release 1.1 copy the cones of
the seven new registers, the five registers and two clock gate enables that
change, and the join of the two resets, which three registers of the base
take as their reset. A net that resets registers of the base, such as
``hresetn`` or ``rst_sync_n`` in a copied cone, is taken from a register
of the same unit instead of being copied. The stages then prove the
patched netlist equal to the 3.0 netlist, splice the new flops into chains
2, 6 and 7 behind their nearest chain flops, place and route the 81 new
cells and repair their nets alone with 20 cells, two of which pad the hold
of the new scan hop behind ``u_egress.block_done``. No clock tree cell
changes, and each new flop takes a leaf of its unit's branch.
