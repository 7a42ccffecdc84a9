=================================
Frogfish-FTQ RTL freeze
=================================

.. sectnum::

Frozen design
=============

The RTL of Frogfish-FTQ was first frozen at the commit that makes a disabled
restored thread leave the restored order (``rtl/thread_arbiter.sv``), with
``RAS_DEPTH`` = 24. It was opened once more for the cases of a second reading
of the plan (review rows PR-18 to PR-21), which changed the reset
synchronizers, the training-update pipeline and the queue limits, and is
frozen again at the commit that makes those changes ("Second review of the
plan: synchronous reset assertion, overlapping training updates, newest
retired entry kept"). The outline of the first freeze stands. From here a
change to ``rtl/`` is an ECO: the frozen RTL and scripts stay as they are,
and a change is a patch that the build applies to a copy.

The changes since the first freeze each came from a failing case.

=============================== =============================================
Change                          Found by
=============================== =============================================
Counter write-back with         the sign-off mutants check, whose run with no
constant part-selects           mutant failed on the Yosys-read design
Core registers read as zero     the bench case counter_read_at_core_reset
while the core is in reset      (test=reset_core)
Disabled restored thread        the review's row PR-11, whose fix was in the
leaves the restored order       interface but not in the arbiter
Reset synchronizers without     PR-18, bench cases sync_reset_outputs_core
asynchronous clear              and sync_reset_outputs_axi
Training updates every third    PR-19, bench case trained_throughput (25%
cycle                           of the throughput formula before, 100% after)
Newest retired entry kept and   PR-20 and PR-21, bench cases
nameable, restart before a      redirect_newest_retired and
first retire                    restart_before_retire
=============================== =============================================

On the RTL of the second freeze, ``signoff run signoff/frogfish.toml --only
lock,design,bench,coverage,mutants`` passed every check: the twelve bench
runs, coverage, and the mutant draws with three survivors of 30 and two of
20 (listed in section 3). With the testbench of run ``place_4`` (the port
check of the restore order and the progress bound) the same command caught
29 of 30 and 18 of 20, and only mutant 29 of the first draw survives.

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

The survivors of the draw on the RTL of the second freeze are listed below
with the reason that no port-level test catches them.

=============  ==================================  ========================================
Mutant         Change                              Reason
=============  ==================================  ========================================
2 (all)        round-robin pointer advance         caught since by the progress bound that
               inverted                            every run asserts: in test=queue_limits
                                                   thread 0 hands over nothing for 33 cycles
22 (all)       restored-thread order bit inverted  caught since by restore_order_at_port
                                                   (test=review): thread 1 restored while
                                                   another thread waits, that thread
                                                   redirected again with a write slot in its
                                                   r1, presents its first new entry in r10
                                                   and the other thread in r8, both expected
                                                   in r9
29 (all)       bit 30 of a counter read stuck at   no run counts past 2^30 events. A counter
               0                                   gains at most one a cycle, so bit 30 needs
                                                   2^30 cycles, about 26 hours of the
                                                   testbench at its 11,400 cycles a second,
                                                   against 40 seconds for all runs. The
                                                   counters have no write path, and the
                                                   sign-off command refuses a testbench that
                                                   reaches inside the design to preset them
91 (control)   read slot granted in the write      the next training update reaches its
               slot's cycle                        read slot one cycle after the last
                                                   write slot at the earliest, so a read
                                                   and a write request never meet
96 (control)   restore flag kept through a core    every thread is idle after reset, and
               reset                               its first redirect sets the flag
=============  ==================================  ========================================
