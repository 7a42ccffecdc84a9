=================================
Frogfish-FTQ spare base
=================================

.. sectnum::

Design and run
==============

The spare base, ``frogfish_1ghz_spares``, lays release 2.0's synthesized
netlist out again with spare cells in its base layers, on release 1.0's
outline, pins and pin order. Its plan is the specification's section
"Spare cells", and the reviews of that plan are rows SP-1 to SP-3 and SR-1
to SR-6 of ``doc/design_review.rst``. Its settings
(``flow/frogfish_1ghz_spares/``) are the grade's with the spare cells and
the port-buffer hold, and two more from the first layout, given below.

The layout handed over (S3 below) was built and signed off with::

    make spares
    signoff run signoff/frogfish_1ghz_spares.toml -j 4 --record
    make checks-spares

The first layout was timed by a whole sign-off that was stopped after its
electrical check had failed and the cause was known. The second was signed
off in whole and failed one project check.

Spare set
=========

The placement step put 38 clusters on the 20 um by 16 um grid and one
cover cluster at (78.4, 12.7) um, below the queue row, for a cell 20.6 um
from the grid. ``make check-spares-spare_set`` on the final layout gave
the figures in the table.

=================================== ==============================================
Figure                              Value
=================================== ==============================================
Clusters                            39, each with all eleven spares and two ties
Spare cells                         429, of which 39 flops: 36 ``core_clk``,
                                    3 ``axi_clk``
Spare area                          57.4 um2, 1.46% of the 3,942.2 um2 of logic
                                    cells
Placed density                      35.49% with the spares, 35.05% without
                                    (standard-cell area of 12,913.3 um2)
Farthest logic cell                 19.83 um from cluster 16 (``_20727_``, in
                                    the queue row's pin channel)
Farthest spare from its cluster     4.2 um (``spare_14_flop``), after
                                    legalization
=================================== ==============================================

Every unused input is on its cluster's tie of the level in the settings,
every output is open, every spare flop is on a scan chain with its scan
enable on ``scan_en``, and every spare flop's clock reaches its port through
buffers alone. The distance rule leaves out the 639 cells that the flow
inserts later (635 hold buffers, 2 macro clock buffers and 2 repeaters),
which stand up to 32.9 um from a cluster, most of them in the channels
between the counter macros and the BTB columns (design review SR-4). The
check's bad case, a copy of the DEF and netlist with a fault for each of
its seven rules, fails on all seven.

Layouts
=======

Three layouts were built from the same netlist and spare step. The first
(S1) took the grade's settings with the spares and the port-buffer hold as
dont_touch. The second (S2) adds the three changes that the first one's
trace supported: the optimizer's port-buffer setting, the queue macros
clocked one level ahead, and setup repair again after hold repair in the
tree stage. S2 signed off with SIGNOFF PASS, but the project's stage margin
check failed on it: one shift link read 9.7 ps worse in hold at sign-off
than at global route, over the 9 ps that the global route stage keeps. As
the integration notes prescribe, the spare base's ``hold_margin(grt)`` was
raised to 10 ps and the layout rebuilt from that stage. The third (S3) is
the layout handed over; its placement and tree are S2's, byte for byte. The
figures are the flow's own, from each stage's report.

=================================== ============== ============== ============== ==============
Figure                              Grade E        S1             S2             S3
=================================== ============== ============== ============== ==============
Worst setup at placement (ps)       see its record +86.5          +99.2          +99.2
Worst setup after the tree (ps)     see its record +7.0           +60.0          +60.0
Worst hold after the tree (ps)      see its record -18.9          +8.0           +8.0
Worst setup at global route (ps)    see its record +18.4          +52.6          +52.6
Worst setup, final (ps)             see its record +33.1          +70.0          +64.3
Global route overflow               0              0              0              0
Router violations                   0              0              0              0
Hold buffers: shift links           727            607            720            717
Hold buffers: port paths            522            829            566            570
Hold buffers: macro inputs          723            952            691            692
Hold buffers: other                 313            520            204            206
Hold buffers in all                 2,285          2,908          2,181          2,185
=================================== ============== ============== ============== ==============

Port buffers
============

S1's placement made every port buffer dont_touch as it was inserted, and
its sign-off still failed ``port_buffers`` on ``fetch_ready``: setup repair
at placement had taken the dont_touch buffer out and rebuilt the gate
behind it on the port, as in release 2.0. The optimizer honours its own
setting to keep a buffer behind every port, so the hold now sets it too
(``set_opt_config -keep_port_buffers 1`` in ``flow/lib/spares.tcl``), and
with it no port of S2's placement meets logic unbuffered. S2 needs no port
repair after routing, and its ``fetch_ready`` path is given with the
sign-off below against release 2.0's +16.0 ps. S3 keeps S2's placement.

Hold buffers
============

A trace of S1's tree and global route stages, each endpoint timed again in
sessions of its own with every hold buffer removed, found one cause behind
the growth of the port, macro and other classes. On this tree the queue
row's leaves hang two levels below the root, so the grade's advance of two
levels for the queue macros put all 16 queue macro clock buffers on the
root net, which then had 25 loads against 7 on the grade's layout E. Setup
repair moved two of them by under a micron, and on fresh estimates that
shifted whole branches by -9.3 and +22.5 ps at FF, while the repairs kept
the old arrivals. The registers' arrivals at FF spread over 108.6 to
155.2 ps (10% to 90%) against 126.4 to 137.9 ps on E. S2 clocks the queue
macros one level ahead (``flow/frogfish_1ghz_spares/clock.tcl``), which
keeps their buffers off the root net, and the port, macro and other classes
fell by 263, 261 and 316 buffers.

The shift-link class follows the leaves alone. Every buffered link joins
two leaves, none of about 5,670 links within a leaf needs a buffer, and
none is too fast on its own. The check takes the capture clock late and
the launch early (5% each way) less the reconvergence credit, which adds
about 8.7 ps, so a link keeps about 24 ps at zero skew and only about 6 ps
of skew between leaves fits inside the 9 ps margin. The reorder after the
tree cut the links that change leaf from 5,414 to 1,561 on S2. At global
route, 283 of S1's 485 buffered links no longer needed their buffer when
timed again, because the stage's setup repair moved arrivals after the
chain was ordered. S3's 717 shift-link buffers are close to E's 727, and
no change was made for this class. The macro-input class is mostly the
counter macros' write data from ``u_direction_table.pending_row``, which
needs about 32 ps of delay on each of 184 pins on S1.

Clock tree stage
================

S1's tree stage ended at +7.0 ps of setup, under its 30 ps margin, as four
of the grade's five trials had. Its log shows why: setup repair ended at
+49.2 ps, and the hold repair after it then put 636 buffers in, some on
P0's table address paths, which it may take to zero setup slack. Eight of
the twelve endpoints under 30 ps were P0 table addresses or
``redirect_ready``, each carrying buffers from that last hold repair, and
without them they would have had 51 to 182 ps. Setup repair ran before
hold repair and not again.

S2 sets ``cts_setup_after_hold``: the stage estimates its wires again
before hold repair and repairs setup once more after it. Its log reads::

    setup repair            final ... +53.364 ps
    hold repair             587 hold buffers
    setup repair again      0 ... +8.545 ps, 5 endpoints under the margin
                            (u_direction_table.g_macro[0].u_counters.u_macro/addr_in[0])
    final                   ... +64.868 ps

and the stage ended at +60.0 ps of setup and +8.0 ps of hold.

Sign-off
========

The whole sign-off of S3, ``signoff run signoff/frogfish_1ghz_spares.toml
-j 4 --record``, ended::

    SIGNOFF PASS frogfish_1ghz_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in 38 min 34 s. Its ``record`` item wrote the configuration's 16 figures to
``runs/signoff.csv`` for the first time, so it had nothing to compare. S2's
sign-off had also passed, with setup +82.3 ps and hold +11.0 ps. S3's
figures are given beside release 2.0's in the table.

=================================== ===================== =====================
Figure                              Release 2.0 (grade E) Spare base (S3)
=================================== ===================== =====================
Setup, func at SS                   +16.0 ps              +73.5 ps
Hold, func at FF                    +10.4 ps              +10.9 ps
Setup, shift at SS                  +5.596 ns             +5.662 ns
``fetch_ready`` paths, setup at SS  +16.0 ps              +91.2 ps
``fetch_ready`` paths, hold at FF   not recorded          +44.9 ps
Port skew (limit 50.0 ps)           21.8 ps               14.7 ps
Clock skew                          37.4 ps               30.0 ps
Static drop, VDD and VSS            2.41%, 2.44%          2.41%, 2.44%
Power, workload at TT               91.0 mW               91.0 mW
Placed cells, without fill and taps 24,346                24,904
Cell area                           4,410.3 um2           4,469.1 um2
Router violations, DRC              0, 0                  0, 0
Mutants, all and control            29 of 30, 18 of 20    29 of 30, 18 of 20
=================================== ===================== =====================

The worst setup path is P0 (``write_pointer[14]`` to a counter macro's
``addr_in[5]``), then the event counter carry (``counts[322]`` to
``counts[350]``, +82.8 ps). The worst ``fetch_ready`` path ends on a clock
gate's enable in the fetch port. Release 2.0's +16.0 ps was the path
through the port buffer that its ECO stage had put back after routing, and
the spare base, whose placement kept the buffer, has 75 ps more on it. The
[frozen] table passed against release 1.0's final DEF (ports, pins, pin
order, outline).

Project checks
==============

``make checks-spares`` passed 8 of 8: the project's six checks and the
spare set check with its bad case.

=========================== ======================================================
Check                       Result on S3
=========================== ======================================================
``slvt_share``              6.78% (1,690 of 24,918 logic cells and macros)
``wire_cap_correlation``    within 3.6% on M2 to M7 (M7 -3.6%, M3 +3.5%), with the
                            grade's table; resistance within 1.2%
``stage_margin``            no setup miss at placement, tree or global route
                            (15,806 endpoints); hold at global route within 9.9 ps
                            of sign-off on register paths (margin 10 ps) and 3.1 ps
                            on port paths (margin 13 ps)
``start_utilization``       53.28%, the grade's netlist on the fixed outline
``scan_shift``              20 of 20 chains flushed, 7,237 flops with the 39 spare
                            flops
``xprop_reset``             no unknown sample after either reset, RTL and netlist
``spare_set``               the figures of the spare set above
``spare_set`` bad case      failed on all seven rules
=========================== ======================================================

What was not checked
====================

- S1's sign-off was stopped after its electrical check failed and the
  cause was found, so its drop, power and mutant checks did not finish.
- S2's stage margin check failed on one shift link by 0.7 ps, which S3
  answers with a 10 ps global route margin. S2's other seven project
  checks passed.
- The shift-link class was traced on S1 and not changed. Hold repair with
  ``-hold_missed_only`` on the tree and global route stages would have cut
  the buffers that later arrivals made needless in every class, and was
  tried only in single sessions on S1's tree stage.
- A guard in ``flow/lib/clock.tcl`` that stops any macro's clock advance
  below the root net was proposed by the trace and not made, because it
  would touch the released layouts' tree stage. The spare base sets its
  own advance instead.
