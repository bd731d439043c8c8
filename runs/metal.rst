.. ==========================================================================
.. metal.rst: release 1.2 by metal-only ECO on the routed 1.1 layout
.. ==========================================================================

###########################
Release 1.2 Metal-Only ECO
###########################

Release 1.2 adds ``STATUS.BLOCK_DONE`` and steps ``ID`` to 0x464B_0003,
made in the metal and via layers of the routed 1.1 layout (``eco-7``) from
the spare cells of the control cluster. ``make metal`` runs the stages to
``6_final.gds`` in ``build/metal/flow``, and each stage has a target of its
own. The whole chain takes about 40 seconds on eight threads, and the
route stage about 10. Sections 1 to 4 give the figures of ``metal-2``,
the released layout, and section 5 the runs before it.

1 Stages
========

Each stage is a session on the database that the stage before saved. The
mapping table ``eco/1.2/spares.txt`` is the input of stages 2 and 3.

=====  =============  ============================  ===================  ===============================
Stage  Target         Script                        Database             Work
=====  =============  ============================  ===================  ===============================
1      metal-start    (copy)                        ``metal_1_start``    1.1 ``6_final.odb`` and SDC
2      metal-cut      ``flow/metal_cut.tcl``        ``metal_2_cut``      used spare inputs off the ties
3      metal-connect  ``flow/metal_connect.tcl``    ``metal_3_connect``  the table's pins and nets
4      metal-scan     ``flow/metal_scan.tcl``       ``metal_4_scan``     used flops into the chain
5      metal-route    ``flow/metal_route.tcl``      ``metal_5_route``    touched nets, the rest held
6      metal-antenna  ``flow/metal_antenna.tcl``    ``6_1_fill``         antenna check, no diode
7      metal          stock final steps             ``6_final``          final report, GDS merge
=====  =============  ============================  ===================  ===============================

2 Mapping, cut, connect and scan
================================

The change takes 14 spare cells: two ``hclk`` flops, five NAND and NOR
gates, one multiplexer, two AND-OR gates and three inverters, all within
50 um of each other in the control cluster. The cut stage took 32 inputs
off nine tie nets. One tie (``spare_control_tiehi_4``) is left with no
load, and its net loses its wire. The connect stage wired 42 pins, made 14
nets and moved two pins of the read multiplexer (``eco_control_140/A1``
and ``eco_control_688/C``) to the new terms. The scan stage put each flop
behind its nearest ``hclk`` chain flop:

.. code-block:: text

   spare_control_flop_hclk_0  chain 7 behind u_control.fabric_notch_active[2]   9.5 um, SCE net27998, RESET_B net22145
   spare_control_flop_hclk_1  chain 7 behind u_control.fabric_notch_power[42]  12.8 um, SCE net27991, RESET_B net21941
   chain 7 has 678 flops
   8621 flops in the chains, 41 unused spare flops outside them

3 Route
=======

The route stage holds every net that the ECO did not touch as special
wiring, so that the router reads it as fixed, and checks afterwards that
every held wire is shape for shape as before. Of the 38 touched nets, 29
only gained pins and kept their wires, and the router added branches. The
nets that lost a pin were routed again. 18 held nets that pass within a
track of a spare's output pin were released with their wires.

.. code-block:: text

   38 touched nets to route, 65256 wired nets held
   18 held nets released at spare outputs, 56 nets to route
   29 touched nets keep their wires
     Metal2       276 shapes added or removed
     Metal3       187 shapes added or removed
     Metal4        39 shapes added or removed
     Metal5        23 shapes added or removed
     Via1_*        97 shapes added or removed
     Via2_YX      181 shapes added or removed
     Via3_XY       46 shapes added or removed
     Via4_YX       21 shapes added or removed
   0 held wires changed, 0 touched nets open, 0 routing violations

The antenna stage found no net over the rules. ``make metal-masks``
compared the 1.1 and 1.2 GDS layer by layer: Metal1 to Metal5 and Via1 to
Via4 changed, and no base layer. Metal1 changed only through the landing
pads of new Via1 cuts.

4 Timing
========

The read path of the AHB-Lite slave is the fabric domain's tightest, so
each new term joins the read multiplexer at an input with slack to spare.
``make metal-paths`` on sign-off's extraction of ``metal-2`` gives the
figures below, in ns. The used flops are ``hclk`` flops, which arrive at
0.706 ns at the slow corner against the ``hclk`` registers' mean of 0.798
ns.

==========================================  ===========  ===========
Path                                        Slow         Fast
==========================================  ===========  ===========
Setup into ``block_count_seen`` (flop 0)    +8.415       +9.225
Hold into ``block_count_seen``              +0.922       +0.305
Setup into the flag (flop 1), ``hwdata[6]``  +3.731       +4.994
Hold into the flag                          +0.961       +0.336
Setup from the flops, into ``hrdata[6]``    +6.976       +8.689
Hold from the flops, chain links            +0.400       +0.123
``hrdata[0]`` setup, ``haddr[4]``           +0.597       +3.840
``hrdata[6]`` setup, ``haddr[4]``           +0.077       +3.623
==========================================  ===========  ===========

``hrdata[6]`` from ``haddr[4]`` is the path that 1.1 met with +0.275 ns.
Its cells are unchanged, but the new wires next to the read multiplexer
add 3 fF to the NAND4 and NOR3 outputs on it, and the new branch of the
``haddr[4]`` input buffer slows its first stage, which takes 0.20 ns. It is
now the block's worst setup path, at +0.077 ns, next to the register file
read path of 1.0 and 1.1 at +0.078 ns.

5 Runs
======

==========  =========  ==================================================================
Run         Commit     Result
==========  =========  ==================================================================
metal-1     d42f755    ``ID`` bit 0 gated the whole read term of ``hrdata[0]``, with
                       ``haddr[4]`` taken from ``rebuffer23852``: frozen 7 of 7
                       (``base_layers`` included), ``equiv`` 6 of 6, but the read
                       path kept +0.003 ns of setup at the slow corner
metal-2     d24c6ea    One AND-OR on the control-group term of ``hrdata[0]`` (1.62 ns
                       of slack in 1.1), ``haddr[4]`` from its input buffer, two
                       spare cells fewer: setup +0.077 ns, the released layout
==========  =========  ==================================================================

The route stage took its form on the mapping of ``metal-1``, in trials
that were not committed:

- With every untouched net held, the router stopped on pin access
  (``DRT-0073``) at ``spare_control_inv_1/Y`` and
  ``spare_control_flop_hclk_1/Q``, whose neighbours' wires boxed them in.
  The held nets near spare outputs are released since.
- Held nets given a copy of their wire as special wiring gave 559,273 cut
  shorts at the end of the route, all between a held via and its own copy:
  the router reads a special net's regular wire too. The copies were
  dropped, and the special mark alone holds the wires.
- With every touched net routed anew the route was clean, on Metal2 to
  Metal5.
- Keeping the wires of every touched net, those that lost a pin included,
  left 195 Metal2 shapes changed, the router cutting the old wires where
  they met a pin of another net. Pieces of an old wire could stay behind,
  so the nets that lost a pin are routed anew instead (276 Metal2 shapes
  in ``metal-2``).
- With the top routing layer at Metal3 to spare the upper masks, the router
  routed anew the 16 nets that had wire above it, so Metal4 and Metal5
  still changed, and 589 Metal2 shapes changed. The flow's layer range
  stays.

Not done: adding only branches to the nets that lost a pin, in place of
routing them again, and routing the long new nets below Metal4, which
could leave Metal4, Metal5, Via3 and Via4 unchanged. Both would need the
router to keep wires that it sees as off its guides.
