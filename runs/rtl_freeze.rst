=================================
Frogfish-FTQ RTL freeze
=================================

.. sectnum::

Frozen design
=============

The RTL of Frogfish-FTQ is frozen at the commit that makes a disabled
restored thread leave the restored order (``rtl/thread_arbiter.sv``), with
``RAS_DEPTH`` = 24. From here a change to ``rtl/`` is an ECO: the frozen RTL
and scripts stay as they are, and a change is a patch that the build applies
to a copy.

The last three changes before the freeze each came from a failing check.

=============================== =============================================
Change                          Found by
=============================== =============================================
Counter write-back with         the sign-off mutants check, whose run with no
constant part-selects           mutant failed on the Yosys-read design
Core registers read as zero     the bench case counter_read_at_core_reset
while the core is in reset      (test=reset_core)
Disabled restored thread        the review's row PR-11, whose fix was in the
leaves the restored order       interface but not in the arbiter
=============================== =============================================

On the frozen RTL, ``signoff run signoff/frogfish.toml --only
lock,design,bench,coverage,mutants`` passed every check: the twelve bench
runs, 100% of lines and branches, and the mutant draws with three survivors
of 30 and two of 20 (the survivors are listed in section 3).

Outline
=======

The outline is derived from the synthesized area at 53% starting
utilization, as a 1.6:1 rectangle with the long edge south. It was computed
on the ``RAS_DEPTH`` = 24 netlist of run ``place_2`` (3,322.4 um2 of cells and
7,490.6 um2 of macros, LEF footprints) and rounded to the row grid of
0.27 um in steps of eight rows. The figures are given in the table.

=================== ==================
Figure              Value
=================== ==================
Core width          179.928 um
Core height         113.400 um
Core area           20,403.8 um2
Die width           182.088 um
Die height          115.560 um
Die area            21,042.1 um2
Aspect ratio        1.587
=================== ==================

The outline is held in ``flow/frogfish/setup.tcl`` (``frozen_core_size``)
and can be fixed as a goal on ``die_area_um2`` of 21,042.1 um2.

Mutant survivors
================

The survivors of the draw on the frozen RTL are listed below with the
reason that no port-level test catches them.

=============  ==================================  ========================================
Mutant         Change                              Reason
=============  ==================================  ========================================
2 (all)        round-robin pointer advance         changes only the order of eligible
               inverted                            threads, which the interface leaves free
22 (all)       restored-thread order bit inverted  the restore stays inside the r13 bound
                                                   at the port
27 (all)       bit 30 of a counter read stuck at   no run counts past 2^30 events
               0
91 (control)   read slot granted in the write      one training update is in flight, so a
               slot's cycle                        read and a write request never meet
95 (control)   restore flag kept through a core    every thread is idle after reset, and
               reset                               its first redirect sets the flag
=============  ==================================  ========================================
