.. ==========================================================================
.. README.rst: table of runs and their records
.. ==========================================================================

####
Runs
####

``runs.csv`` holds one line for every run that reached a stage worth
keeping: the stage, setup WNS and TNS at the slow corner, the worst hold
slack, global-routing overflow, router DRC count and the design area (cells
and macros). An empty field was not measured at that stage. For a global-route run, WNS
and hold are the clock tree stage's figures and overflow is that of the
first global route; the note gives the overflow after the repairs. Each run that
decided something has a record below.

==============================  ============================================
Record                          Subject
==============================  ============================================
``first_synthesis.rst``         Cell counts with one and two lanes, choice
                                of LANES = 1
``placement.rst``               First placement at 7.52 ns
``function.rst``                Testbench, coverage and mutant runs
``rtl_paths.rst``               Register-file port registers after the
                                first placement
``clock_tree.rst``              Clock tree with its three arrival groups,
                                clock gates copied to their registers
``routing.rst``                 Global route capacity, detailed route and
                                the ECO on extracted wires
``signoff_full.rst``            First full sign-off runs on the routed
                                layout
``congestion.rst``              Global-routing overflow of the register
                                file region, diagnosis and the runs that
                                cleared it
``closure.rst``                 Sign-off of the cleared layout, hold paths,
                                clock, register file, equivalence and the
                                extra design rules
``release.rst``                 Stream port arrivals, setup paths, the
                                equivalence chain, the views check, the
                                abstract's pin access and release 1.0
``eco.rst``                     Release 1.1 by functional ECO on the routed
                                1.0 layout: stages, spares, failed rounds
``release_1_1.rst``             Sign-off of release 1.1, setup paths before
                                and after the ECO, the setup lost from
                                route-7 to route-9
``speed.rst``                   Release 3.0, the 150 MHz speed grade:
                                path classes, constraints, clock rounds
``mends.rst``                   Release 3.0 mends: completion at the result
                                port, the commit handshake across a short
                                ``rst_n``, and their ECO on v3-23
==============================  ============================================

``signoff.csv`` holds the figures that sign-off recorded with ``--record``.
