.. ==========================================================================
.. release_1_1.rst: sign-off and records of release 1.1
.. ==========================================================================

###########
Release 1.1
###########

Release 1.1 is the layout ``eco-7``, made by the ECO of ``runs/eco.rst`` on
the routed layout of ``route-9`` (release 1.0). This record gives its
sign-off runs, the worst setup paths before and after the ECO, the cause of
the setup lost between ``route-7`` and ``route-9``, and what was left
unchecked.

1 Runs
======

The runs that decided the release are listed below. Each ran at eight
threads, the extra design rules at six.

@RUNS@

2 Setup paths before and after the ECO
======================================

@SETUP@

3 Setup from route-7 to route-9
===============================


The worst ``func`` setup slack fell from +0.122 ns on ``route-7``
(``signoff-5``) to +0.077 ns on ``route-9`` (``signoff-7``). Both layouts
were timed again with ``scripts/setup_paths.tcl`` on their own sign-off
extraction (slow corner, ``constraints/fkf_func.sdc``), and the path to
``u_sequencer.u_store_path.stored_word[37]``, the worst of ``route-9``, was
reported on both.

================================  =================  =================
Path to stored_word[37]           route-7            route-9
================================  =================  =================
Launch register                   read_addr[9]       read_addr[6]
Launch clock arrival              2.368 ns           2.342 ns
Capture clock arrival             9.657 ns           9.642 ns
Data arrival                      8.629 ns           8.876 ns
Last three read-select stages     3.739 ns           4.018 ns
Their wire loads                  100, 45, 54 fF     109, 47, 62 fF
Slack                             +0.363 ns          +0.076 ns
================================  =================  =================

The clocks at both ends moved by under 0.03 ns, and the two arrivals moved
together, so the tree changes of ``route-8`` and ``route-9`` are not the
cause. The read select ends in the same three cells in both layouts
(``remap27156``, a nand3_1, ``remap27284``, a nor4_1, and ``remap27773``, a
nand3_1), which drive the long nets from the register file region to the
store path. On ``route-9`` those nets carry 4 to 15% more capacitance, and
the three stages take 0.28 ns longer. The address decode ahead of them was
also rebuilt by the repair after the tree, from another address bit, and
nearly cancels. The loss is therefore routing of the read select's last
nets, which the detailed router laid out differently once the tree had
changed, and not logic or clock.

4 Not checked
=============

@UNCHECKED@
