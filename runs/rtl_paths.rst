.. ==========================================================================
.. rtl_paths.rst: register-file port registers after the first placement
.. ==========================================================================

##########################
Register-File Port Paths
##########################

The first placement (record ``placement.rst``) showed three paths that start
at sequencer control state and broadcast into the register file: the mask's
operand read, the store path's read and the write select of ports 2 and 3.
Commit 47200f5 adds ``fkf_regfile_port`` beside each register file, which
holds the read address of ports 2 and 3 between requests and registers their
write enables, addresses and data. The sequencer decides the port owner one
cycle earlier, the mask takes its magnitudes one cycle after the bin is
captured, and the lane's Booth recoding of the twiddle moves into its
pre-add cycle. The lane still takes six cycles from read to write-back.

Run ``place-2`` used the same flow settings as ``place-1`` at 6 threads.
Slacks are at the slow corner with ideal clocks.

===============================  ================  ================  ==============  ==============
Path                             Before repair,    Before repair,    After repair,   After repair,
                                 place-1 (ns)      place-2 (ns)      place-1 (ns)    place-2 (ns)
===============================  ================  ================  ==============  ==============
Mask operand read                -1.293            -0.586            +0.308          +0.969
Store-path read                  -1.955            -0.267            +0.353          +0.837
Write into the entries           -2.060            -2.116            +0.792          +0.715
Lane first multiply cycle        -0.378            -0.406            +0.434          +0.309
Lane second multiply cycle       +0.393            +0.799            +0.437          +0.185
Whole design (WNS)               -2.060            -2.116            +0.308          +0.19
Whole design (TNS)               -185.5            -100.2            0               0
===============================  ================  ================  ==============  ==============

The two read paths now start at a register beside the file. The write path
still fails before repair: one write-address register fans out to all 64
entries, and the lane's write-back has the same shape. Repair buffers both.
A copy of the write registers for each half of the file would shorten them
and is left open. The multiply cycle did not gain, because synthesis spends
the freed time on area again. The testbench's twelve runs pass with 26,174
cycles per block, one more than before, and the unit and smoke benches pass
with one and two lanes. Equivalence and the unknown-value checks were not
rerun for this record.
