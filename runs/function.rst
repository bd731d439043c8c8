.. ==========================================================================
.. function.rst: testbench, coverage and mutant runs
.. ==========================================================================

########
Function
########

The top-level testbench's twelve runs pass on the RTL in the sign-off
command's bench check (``signoff run signoff/fkf.toml --only
lock,design,bench``), with ``FIGURE cycles_per_block 26173`` from the
sustained workload, against the limit of 32,768. The twelve runs take
12.3 s of simulation together.

Coverage of all runs together passed at commit 025622d, with 99.3% of lines
and 98.5% of branches.

The first mutant run caught 24 of the 30 mutants drawn over all modules,
below the bar of 26, and passed the control-logic draw. Two survivors were
notch-slot comparisons whose slots sat on bins outside the fan, where a
wrong notch changes nothing, and one was the canonical-bin rule on rows 0
and 32, which no vector exercised. The fan run now opens the fan, programs
rows 0 and 32 by their non-canonical member and moves every slot to bins
with the complement of its index bits, and the commit run programs every
slot by a mirror.

===========  ========  ===============  ==============
Commit       Main      Control logic    Verdict
===========  ========  ===============  ==============
025622d      24 / 30   passed           fail
83b88ff      25 / 30   passed           fail
93d0595      26 / 30   passed           pass
===========  ========  ===============  ==============

Four mutants of the main draw and two of the control draw still survive.
They are listed in the testbench notes with what a test would need to show
them.

The same twelve runs pass with LANES = 2 (``make bench-lanes2``, commit
e02a14d), with ``FIGURE cycles_per_block 13306``. Sign-off's bench check
runs only the default LANES = 1, because the testbench does not override
parameters.
