.. ==========================================================================
.. interface.rst: ports, streams and registers of fkf
.. ==========================================================================

#########################
Mahimahi-FKF Interface
#########################

Mahimahi-FKF (top module ``fkf``) filters one 32-channel section of a DAS
fiber in the frequency-wavenumber domain. It takes one window of 32 channels
by 64 samples and the section's state, and returns one hop of 32 samples per
channel and the new state. This document gives everything that is seen at the
ports and registers. The arithmetic that relates the streams is defined in
the specification, section 4, and by the reference model.

1 Ports
=======

The ports are listed by interface in the table below. Every stream port is
timed against ``clk`` and every AHB-Lite port against ``hclk``.

=================  =====  ======  ===============================================
Port               Dir    Width   Function
=================  =====  ======  ===============================================
``clk``            in     1       Compute clock, 133 MHz
``rst_n``          in     1       Compute reset, active low, asynchronous assert
``win_valid``      in     1       Window beat valid
``win_ready``      out    1       Window beat accepted when high with valid
``win_data``       in     64      Four 16-bit samples
``win_last``       in     1       Last beat of a window
``tail_valid``     in     1       Tail beat valid
``tail_ready``     out    1       Tail beat accepted when high with valid
``tail_data``      in     64      Header word pair or four 16-bit samples
``tail_last``      in     1       Last beat of a tail
``res_valid``      out    1       Result beat valid
``res_ready``      in     1       Result beat taken when high with valid
``res_data``       out    64      Header word pair or four 16-bit samples
``res_last``       out    1       Last beat of a result
``hclk``           in     1       Fabric clock, 100 MHz, asynchronous to ``clk``
``hresetn``        in     1       Fabric reset, active low, released with ``hclk``
``hsel``           in     1       Slave select
``haddr``          in     12      Byte address
``htrans``         in     2       Transfer type
``hwrite``         in     1       Write when high
``hsize``          in     3       Transfer size, word only
``hburst``         in     3       Ignored
``hprot``          in     4       Ignored
``hmastlock``      in     1       Ignored
``hwdata``         in     32      Write data
``hready``         in     1       Previous transfer complete
``hreadyout``      out    1       Transfer done
``hrdata``         out    32      Read data
``hresp``          out    1       Error response when high
``scan_en``        in     1       Scan shift enable
``test_mode``      in     1       Test mode, holds the SRAM enables off
``scan_in``        in     8       Scan chain inputs
``scan_out``       out    8       Scan chain outputs
=================  =====  ======  ===============================================

In functional mode ``scan_en`` and ``test_mode`` must be 0. ``scan_out`` is
driven low in functional mode before scan insertion and carries the chains
after it.

2 Streams
=========

2.1 Handshake
-------------

All three streams use the same valid/ready handshake. A beat is transferred
on a rising edge of ``clk`` where valid and ready are both high. Once valid is
high it must stay high, with data and last unchanged, until the beat is
transferred. Ready may rise and fall at any time, and the block never waits
for valid before it raises ready. Each stream is registered at the boundary,
so no input port reaches an output port in the same cycle.

A 64-bit sample beat holds four signed 16-bit samples, sample ``i`` in bits
``16i+15`` to ``16i``.

2.2 Window stream
-----------------

A window is 32 channels by 64 time samples, sent in time order. It takes 512
beats. Beat ``8t + j`` carries time sample ``t`` of channels ``4j`` to
``4j+3``, channel ``4j+i`` in sample ``i``. ``win_last`` is high on beat 511
only. The port's two-entry buffer takes up to two beats at once, also of a
window that waits for a window buffer. Beyond those, the block takes one
beat in four cycles, because each beat is written to the input buffer one
sample at a time, and only while one of the two window buffers is free. A
buffer is freed once the block's forward time pass has read it.

2.3 Tail stream
---------------

The tail stream carries the section state from the previous block: the
header, then the overlap tail. It takes 262 beats, with ``tail_last`` high on
beat 261 only.

The header is six beats. It is given in the table below. Slot ``s`` means
notch slot ``s`` (0 to 7).

======  ===========================================================
Beat    Contents
======  ===========================================================
0 .. 3  Smoothed power of slot ``2b`` in bits 31:0 and of slot ``2b+1``
        in bits 63:32, where ``b`` is the beat, unsigned
4       Bin tags of slots 0 to 3, slot ``s`` in bits ``16s+15:16s``
5       Bin tags of slots 4 to 7, slot ``s`` in bits ``16(s-4)+15:16(s-4)``
======  ===========================================================

A bin tag is ``{enable, 4'b0000, F[5:0], K[4:0]}``, where (F, K) is the
canonical bin of the slot as defined in section 3.4. A power is meant for the
slot only if its tag equals the slot's tag in the configuration that the
block runs on. Otherwise the block starts that slot from a power of 0.

After the header come 256 sample beats, channel-major. Beat ``6 + 8c + i``
holds tail samples ``4i`` to ``4i+3`` of channel ``c``.

The tail stream is served independently of the window stream. Its ready
never depends on ``win_valid`` or on the state of the window buffers. The
block takes the header of its tail before its channel pass, and each
channel's eight sample beats during its inverse time pass, so the tail of
block *n* can be sent at any time after the result header of block *n* - 1.
It may be offered earlier, and its beats then wait at the port. The tail of
block *n* may be queued behind windows *n* + 1 and *n* + 2, not behind a
later one, because window *n* + 3 waits for the buffer that block *n* + 1
frees after block *n* has completed.

2.4 Result stream
-----------------

The result stream of each block carries the header with the updated powers,
then for each channel 8 beats of hop followed by 8 beats of new tail. It
takes 518 beats, with ``res_last`` high on beat 517 only. The header has the
format of the tail header. Its powers are the slots' smoothed powers after
this block and its tags are those of the configuration that the block ran
on. A disabled slot returns power 0 and tag 0. Beat ``6 + 16c + i`` holds hop
samples ``4i`` to ``4i+3`` of channel ``c`` for ``i`` below 8, and new tail
samples ``4(i-8)`` to ``4(i-8)+3`` for ``i`` from 8 to 15. The new tail is
sent back on the tail stream with the section's next window.

Results leave in the order in which windows arrived, one result for every
window, including windows with a framing error.

2.5 Framing errors
------------------

A window whose ``win_last`` is not on beat 511, or a tail whose
``tail_last`` is not on beat 261, has a framing error. Only the faulty block
is affected, and the pairing of windows, tails and results is kept:

* An early ``last`` ends the frame at that beat. The next beat starts the
  next frame.
* A frame that reaches its final beat without ``last`` ends there, and the
  block then drops beats up to and including the next beat with ``last``.
  The beat after it starts the next frame.
* A window with a framing error is replaced by zeros, and its block still
  runs and returns a result.
* A tail is used in the order received. Header words and samples that an
  early ``last`` cut off are taken as zero.
* The error sets ``WIN_FRAMING`` or ``TAIL_FRAMING`` in ``STATUS``.

3 Registers
===========

3.1 Access
----------

The registers are 32 bits wide at word offsets of a 4 KiB window. Every
transfer completes with no wait state, except as stated in section 5. A
transfer is answered with a two-cycle ERROR response, and has no effect, when
its ``hsize`` is not a word, when ``haddr[1:0]`` is not zero, when its offset
is not in the map, or when it writes a read-only register. ``hburst``,
``hprot`` and ``hmastlock`` are ignored, and every burst is taken as single
transfers. ``IDLE`` and ``BUSY`` transfers get an OKAY response with no wait
state. A read in the cycle after a write to the same register returns the
value written, or after a ``STATUS`` write the value left once the write has
taken effect.

3.2 Map
-------

The register map is given below. Access RW registers are configuration
registers: they read back what was written, and the compute domain uses them
only after a commit (section 5).

========  ======================  ======  ==============  ============================
Offset    Name                    Access  Reset           Fields
========  ======================  ======  ==============  ============================
0x000     ``ID``                  RO      0x464B_0003     Design and version
0x004     ``COMMIT``              RW      0               Bit 0, see section 3.3
0x008     ``STATUS``              RO/W1C  see 3.3         Bits 6:0, see section 3.3
0x00C     ``BLOCK_COUNT``         RO      0               Bits 15:0, blocks completed
0x010     ``VEL_LO``              RW      0x0000          Bits 15:0, lower fan bound
0x014     ``VEL_HI``              RW      0xFFFF          Bits 15:0, upper fan bound
0x018     ``NOTCH_CTRL``          RW      0               Bits 3:0, ``SMOOTH_SHIFT``
0x01C     ``NOTCH_THRESHOLD``     RW      0xFFFF_FFFF     Bits 31:0, notch threshold
0x020     ``NOTCH_BIN0``          RW      0               See section 3.4
...       ...
0x03C     ``NOTCH_BIN7``          RW      0
0x040     ``NOTCH_POWER0``        RO      0               Bits 31:0, see section 3.5
...       ...
0x05C     ``NOTCH_POWER7``        RO      0
0x060     ``NOTCH_ACTIVE``        RO      0               Bits 7:0, see section 3.5
0x064     ``SAT_COUNT``           RO      0               Bits 11:0, see section 3.5
========  ======================  ======  ==============  ============================

Unused bits read as 0 and are ignored on write. Release 1.0 reads ``ID`` as
0x464B_0001 and has no ``SAT_COUNT``, so its offset 0x064 answers ERROR.
Release 1.1 reads ``ID`` as 0x464B_0002 and has no ``STATUS.BLOCK_DONE``, so
its bit 6 of ``STATUS`` reads 0.

3.3 COMMIT and STATUS
---------------------

A write with bit 0 set to ``COMMIT`` copies every RW configuration register
into the held set and marks a commit as pending. A write with bit 0 clear
leaves the held set and a pending commit as they are. ``COMMIT`` bit 0 reads
1 while a commit is pending. ``STATUS`` holds the bits below.

=====  ===================  ==================================================
Bit    Name                 Meaning
=====  ===================  ==================================================
0      ``COMPUTE_RESET``    The compute domain is in reset (RO)
1      ``COMMIT_PENDING``   A commit waits to be taken (RO)
2      ``WIN_FRAMING``      A window had a framing error (W1C)
3      ``TAIL_FRAMING``     A tail had a framing error (W1C)
4      ``XFORM_SAT``        A value saturated inside a transform (W1C)
5      ``OUTPUT_SAT``       An output sample saturated (W1C)
6      ``BLOCK_DONE``       ``BLOCK_COUNT`` has stepped (W1C)
=====  ===================  ==================================================

The W1C bits are set by events in the compute domain and are seen in
``STATUS`` within 32 ``hclk`` cycles of the event. Writing 1 to a W1C bit
clears it, and writing 0 leaves it. When a clear and a new report meet in one
cycle, the bit stays set.

``COMPUTE_RESET`` reads a flop of the compute domain through a two-stage
``hclk`` synchronizer. The compute reset clears the flop, and the 16th
rising edge of ``clk`` after the compute logic leaves reset (section 4) sets
it, one edge before the compute domain raises its first request.
``COMPUTE_RESET`` therefore reads 1 within three ``hclk`` cycles of
``rst_n`` falling, and 0 within three ``hclk`` cycles of that ``clk`` edge.
After ``hresetn`` rises it reads 1 for up to three ``hclk`` cycles, until the
synchronizer holds the flop's value. The flop stays clear for at least 16
``clk`` cycles, so every compute reset is seen while ``hclk`` runs at least
1/7 as fast as ``clk``.

``BLOCK_DONE`` lets software wait for a block without comparing
``BLOCK_COUNT`` values. It is set when a status report changes bit 0 of
``BLOCK_COUNT``, and it reads 1 from the first cycle in which
``BLOCK_COUNT`` reads the new value, one cycle before the event bits of that
report. Under the clock condition of section 5 a report moves
``BLOCK_COUNT`` by at most one, so every step changes bit 0 and sets
``BLOCK_DONE``. The resets are the exceptions, as section 4 gives.

3.4 Fan and notch settings
--------------------------

Bin (f, k) is temporal frequency index f (0 to 63) and wavenumber index k (0
to 31) of the block's two-dimensional transform. Its folded indices are
``Fa = min(f, 64 - f)`` and ``Ka = min(k, 32 - k)``. ``VEL_LO`` and ``VEL_HI``
bound the apparent velocity ``Fa / Ka`` in units of 1/256. The physical
velocity is ``(Fa / Ka) * fs * dx / 2``, with sample rate ``fs`` and channel
spacing ``dx``. ``VEL_HI`` = 0xFFFF sets no upper bound. The gain of each bin
is defined in the specification, section 4.6.

``NOTCH_BINn`` holds F in bits 5:0, K in bits 12:8 and ENABLE in bit 31.
A slot acts on its bin and on the mirror bin ``((64 - F) mod 64, (32 - K) mod
32)``, which share one smoothed power. The power is measured at the canonical
member of the pair: (F, K) itself when F is 1 to 31, or when F is 0 or 32
and K is at most 16, and the mirror otherwise. ``SMOOTH_SHIFT`` sets the smoothing
factor 2^-SMOOTH_SHIFT. ``NOTCH_THRESHOLD`` is compared with the smoothed power.

3.5 Results in registers
------------------------

``NOTCH_POWERn`` holds slot n's smoothed power after the last completed block,
whatever section it came from. A slot that was disabled in that block reads
0. ``NOTCH_ACTIVE`` bit n is 1 when slot n was notched in that block.
``BLOCK_COUNT`` counts blocks whose last result beat was taken since
``rst_n``, modulo 2^16. ``SAT_COUNT`` holds the number of samples of the
last completed block that the output stage saturated, that is, the samples
that set ``STATUS.OUTPUT_SAT`` (specification, section 4.8). Each of the
block's 1,024 hop samples and 1,024 new tail samples counts at
most once, so the field holds 0 to 2,048 in 12 bits. No mask gain exceeds 1,
so the new tail of a block holds no more energy than its windowed input,
and at most 768 new tail samples can saturate. The count therefore stays at
or below 1,792, and bit 11 reads 0 in operation. A block is completed when its
last result beat is taken, and it moves ``BLOCK_COUNT`` and ``SAT_COUNT``
together. These registers follow the compute domain within 32 ``hclk``
cycles. ``BLOCK_COUNT`` and ``SAT_COUNT`` are taken in the same status
report, so both always describe the same block when ``BLOCK_COUNT`` reads
the same before and after ``SAT_COUNT`` is read.

Powers and the threshold have one scale. With the channel pass's forward
bin mantissas ``re`` and ``im`` (Q1.15 integers) and ``E`` the number of
halvings of that bin so far, alignment included, the instantaneous power is
``(re^2 + im^2) * 2^(2E) / 2^19`` in units of input sample LSB squared. The
exact rounding is in the specification, section 4.7.

4 Resets
========

``rst_n`` resets the compute domain. It is asserted asynchronously and
released through a two-stage reset synchronizer, so the compute logic leaves
reset on the second rising edge of ``clk`` after ``rst_n`` rises. While it is
in reset, ``win_ready`` and ``tail_ready`` are low, ``res_valid`` is low, and
any block in flight and any partly received window or tail are discarded. The
fabric registers keep their values, and ``STATUS.COMPUTE_RESET`` reads 1.
After the release the compute domain runs on the reset values of the
configuration until it takes a commit. A commit that still reads as pending
when ``rst_n`` is asserted is taken after the release. A commit already taken
but not yet applied is discarded, and events reported in the last 16 ``hclk``
cycles before ``rst_n`` can be lost. These rules hold for a pulse of
``rst_n`` of any width while ``hclk`` runs at least 1/7 as fast as ``clk``.

The compute domain starts its first handshake 17 ``clk`` cycles after the
release, so that it first sees any handshake that the fabric domain still
runs or answers from before the reset. A request raised just before
``rst_n`` falls can still start a handshake in the fabric domain up to two
``hclk`` cycles later. That handshake returns its commit to pending when
its request falls, so ``COMMIT`` can read 0 for up to two ``hclk`` cycles
after ``rst_n`` falls and then 1 until the commit is taken after the
release. While the compute domain is in reset, ``BLOCK_COUNT``,
``SAT_COUNT``, ``NOTCH_POWERn`` and ``NOTCH_ACTIVE`` keep their values, and
they read the compute domain's reset values within 17 ``clk`` and 32
``hclk`` cycles of the release. The report that brings ``BLOCK_COUNT`` back to 0 sets
``STATUS.BLOCK_DONE`` when the count was odd. The DMA neighbor must reset its
own stream state with ``rst_n``.

``hresetn`` resets the fabric domain. It is asserted asynchronously and
released in step with ``hclk`` by the system, and is used without a
synchronizer. While it is low, ``hreadyout`` is high, ``hresp`` is OKAY, and
every register returns to its reset value, a pending commit included. The
compute domain keeps running on the configuration that it took last. After
the release ``BLOCK_COUNT``, ``SAT_COUNT``, ``NOTCH_POWERn`` and
``NOTCH_ACTIVE`` read 0 until the next status report, which comes within
32 ``hclk`` cycles. A block that completed while ``hresetn`` was low can be
missing from the first report, which then still describes the block before
it, and the report after it catches up. ``STATUS.BLOCK_DONE`` reads 0 after
the release, and the first report sets it when ``BLOCK_COUNT`` is odd.
Software that waits for blocks therefore writes 1 to ``BLOCK_DONE`` once
``STATUS.COMPUTE_RESET`` reads 0 after a fabric reset. The
first transfer after ``hresetn`` rises, in its first ``hclk`` cycle, is served
normally. A handshake that runs when ``hresetn`` falls runs to its end, and
a commit that it has taken is applied. While ``hresetn`` is low the fabric
domain answers no new request, so the next handshake starts after the
release. This holds for a pulse of any width, with ``clk`` running at any
rate or stopped.

Neither reset clears the held configuration set or the reported status that
cross between the domains, so a reset of one domain never changes data that
the other domain is capturing.

5 Configuration Commit and Status Crossing
==========================================

The compute domain runs a request and acknowledge handshake with the fabric
domain, through two-stage synchronizers, whenever it is out of reset. Each
handshake carries the held set and a take flag from the fabric domain, and
the compute domain's status report back. When the fabric domain sees a
request, it sets the take flag if a commit is pending, clears the pending
commit, and holds the held set until the request falls. The compute domain
copies the held set into its staged set when the take flag is set, and
applies the staged set at the start of the next channel pass. A block thus
runs its mask and notches on exactly one committed set.

A write to ``COMMIT``, with bit 0 set or clear, while a handshake runs is
held with ``hreadyout`` low until the handshake ends. The handshake takes at
most 12 ``hclk`` cycles with both clocks running, and the write waits while
``clk`` is stopped. A write with bit 0 set then copies its set and marks the
commit as pending, so no commit is lost or torn, except within the limits
that section 4 gives. A commit that completes at
least 2 us before a block's channel pass starts is applied in that block.
The channel pass starts no fewer than 6,202 ``clk`` cycles (3,153 with
LANES = 2) after the last beat of the block's window is taken (runs period1
and period2 of the unit testbench ``fkf_top_period_tb``), so a commit that
completes before the last beat of a window is taken is applied in that
window's block at the latest.

Either clock may stop. A result takes 518 beats, so two blocks complete at
least 518 ``clk`` cycles apart, and a report follows the previous one within
32 ``hclk`` cycles while both clocks run. ``STATUS.BLOCK_DONE`` therefore
marks every block as long as ``hclk`` runs at least 1/16 as fast as ``clk``.
With a slower or stopped ``hclk`` a report can move ``BLOCK_COUNT`` by two or
more, and a move by two leaves ``BLOCK_DONE`` unchanged.

6 Outcomes Where Requests Meet
==============================

The table gives the outcome wherever two requests can meet on one address
or resource.

====================================  ===================================================
Case                                  Outcome
====================================  ===================================================
Configuration write during a          The write goes to the configuration register and
handshake                             completes with no wait state
``COMMIT`` write during a handshake   Held with wait states until the handshake ends,
                                      then committed if bit 0 is set
Two commits before a handshake        The later set is taken, and both writes complete
Read after write, same register,      Returns the new value
next cycle
W1C write and a new report in one     The reported bit stays set, ``BLOCK_DONE``
cycle                                 included
Window stalled while a tail or        The other streams continue; the block waits only
result runs                           for data that it needs
Tail stalled                          The block waits at its channel pass for the
                                      header, or at a channel of its inverse time pass
Result stalled                        The inverse time pass waits; window beats are
                                      still accepted while a buffer is free
``rst_n`` alone in mid-traffic        See section 4; the fabric domain is unaffected
``hresetn`` alone in mid-traffic      See section 4; streams and blocks are unaffected
``hresetn`` during a handshake        The handshake runs to its end, and a commit that
                                      it has taken is applied (section 4)
Access in the first cycle after       The first ``hclk`` cycle serves a transfer; the
a reset                               streams accept no beat until the compute logic
                                      leaves reset
====================================  ===================================================
