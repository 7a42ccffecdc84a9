=================================
Frogfish-FTQ layout runs
=================================

.. sectnum::

Runs
====

Each full layout run of Frogfish-FTQ at ``RAS_DEPTH`` = 24 has a row here,
under the name of its record in ``runs/``. The figures are the flow's at
the last stage reached, at the slow corner for setup and over both corners
for hold. Overflow is the global route's count of tracks left over (from
``place_4`` on, after the first route and after the repairs), and the DRC
count is the detailed router's. Area is the core area, and the instance
count includes taps, decap and filler cells.

The runs are given in the table.

=================== ============ ========= ======== ========= ========== ===== =========== ===========
Run                 Stage        WNS (ps)  TNS (ps) Hold (ps) Overflow   DRC   Area (um2)  Instances
=================== ============ ========= ======== ========= ========== ===== =========== ===========
place_1             final, GDS   +80.3     0        +14.6     0          0     26,427.8    92,505
place_2 iteration 1 final, GDS   +60.8     0        +11.8     2          0     20,403.8    72,736
place_2 iteration 2 final, GDS   +56.2     0        +11.3     4          0     20,403.8    72,153
place_2 iteration 3 final, GDS   +61.8     0        +15.3     4          0     20,403.8    72,391
place_2             final, GDS   +91.2     0        +12.9     5          0     20,403.8    72,256
place_3             final, GDS   +96.0     0        +13.8     6          0     20,403.8    73,125
place_4 trial A     final, GDS   +90.3     0        +6.7      5 / 2      0     20,403.8    not kept
place_4 trial B     final, GDS   +43.3     0        +9.7      1 / 1      0     20,403.8    68,123
place_4 trial C     final, GDS   +38.8     0        +7.9      0 / 0      0     20,403.8    68,088
place_4 trial D     final, GDS   +119.3    0        +10.1     0 / 1      0     20,403.8    68,531
place_4 trial E     final, GDS   +50.4     0        +10.8     0 / 0      0     20,403.8    68,236
place_4             final, GDS   +49.9     0        +10.7     0 / 0      0     20,403.8    68,372
eco1 on place_4     final, GDS   +49.0     0        +10.7     none       0     20,403.8    68,396
grade_1ghz A        final, GDS   +40.2     0        +9.7      0 / 0      0     20,403.8    68,834
grade_1ghz B        final, GDS   +50.4     0        +10.9     0 / 0      0     20,403.8    69,002
grade_1ghz C        final, GDS   +40.7     0        +10.9     0 / 0      0     20,403.8    68,212
grade_1ghz D        final, GDS   +27.0     0        +11.0     0 / 0      0     20,403.8    67,836
grade_1ghz E        final, GDS   +12.1     0        +11.0     0 / 0      0     20,403.8    68,729
spares S1           final, GDS   +33.1     0        +9.1      0 / 0      0     20,403.8    69,234
spares S2           final, GDS   +70.0     0        +11.2     0 / 0      0     20,403.8    69,049
spares S3           final, GDS   +64.3     0        +11.1     0 / 0      0     20,403.8    69,043
eco2 on spares S3   final, GDS   +64.3     0        +11.1     none       0     20,403.8    69,043
east E1             final, GDS   +44.6     0        +10.6     0 / 0      0     20,391.6    69,724
east E2             final, GDS   +41.1     0        +13.8     0 / 0      0     20,391.6    68,176
east E3             final, GDS   +51.0     0        +5.9      0 / 0      0     20,391.6    68,608
east E4             final, GDS   +19.0     0        +15.4     0 / 0      0     20,391.6    68,323
queue128 L7         final, GDS   +42.7     0        +14.6     0 / 0      0     21,285.5    70,512
=================== ============ ========= ======== ========= ========== ===== =========== ===========

Notes
=====

``place_2`` iteration 1 used the earlier layer capacitance and a first rule
for the chain ends. Its routed nets gave the first capacitance fit.
Iteration 2 used that fit, and its sign-off read 71.1 ps of setup slack and
13.5 ps of hold slack but 3.05% of drop on VDD. Iteration 3 has M5 straps
at half the pitch, and its nets gave the second fit. The last ``place_2``
row (iteration 4) uses the second fit and the RTL at commit ``ddbabc9``.
Its sign-off ended SIGNOFF PASS with 97.9 ps of setup slack, 2.7 ps of
hold slack and 2.17% of drop on VDD.
``place_3`` is the RTL of the second freeze with the layer capacitance
fitted to sign-off's extraction. Its sign-off ended SIGNOFF PASS with
103.2 ps of setup slack, 11.1 ps of hold slack and 2.20% of drop on VSS,
and the project's six checks passed. ``make signoff`` from a clean clone
rebuilt it and passed again with the same figures.
``place_4`` keeps the RTL and outline of ``place_3`` and closes hold at its
causes: margins from the flow-to-sign-off correlation, chains ordered by
clock-tree leaf and the queue macros clocked ahead of their registers. Its
five trials (A to E) are described in its record, and the sixth layout,
with the hold margins raised after E, is the one handed over. Its sign-off ended
SIGNOFF PASS with 55.9 ps of setup slack, 10.2 ps of hold slack and 2.21%
of drop on VSS, and the project's six checks passed. It is release 1.0.
Records of the runs are ``runs/place_1.rst`` to ``runs/place_4.rst``.

``eco1 on place_4`` is ECO 1, which adds two predictor-disable bits to
``CONTROL`` as a functional change on the released database of ``place_4``
(``runs/eco1.rst``). It adds 35 cells, moves none, and reroutes 88 nets.
It runs no global route of its own, so it has no overflow figure, and its
router ended with no violation. Its instance count is the component count
of its DEF, against 68,342 in the DEF of ``place_4``: 35 new cells and 19
more fill cells, since 45 fill cells gave way to new cells and their gaps
took 64 narrower ones. Its sign-off figures equal those of ``place_4``
within 0.1 ps. It is release 1.1.

``grade_1ghz`` is the 1.0 GHz grade of release 2.0: release 1.1's RTL
synthesized and laid out again at a 1000 ps ``core_clk`` period on release
1.0's outline, pins and pin order (``runs/grade_1ghz.rst``). Its WNS is
timed against 1000 ps. Trial B added a late clock branch for the table
macros, which was dropped, and C to E refitted M7's capacitance in the
grade's own layer table. E is the layout of release 2.0, and its sign-off
ended SIGNOFF PASS with 16.0 ps of setup slack and 10.4 ps of hold slack
after its ECO stage put back a port buffer, and the project's six checks
passed.

``spares`` is the spare base of release 2.1: the grade's synthesized
netlist laid out again with 39 clusters of spare cells
(``runs/spares.rst``). S1 lost ``fetch_ready``'s port buffer and its tree
stage ended under its margin. S2 keeps a buffer behind every port, clocks
the queue macros one level ahead and repairs setup again after the tree's
hold repair, which took its hold buffers from 2,908 to 2,181; its sign-off
passed and one shift link missed the stage margin check by 0.7 ps. S3 keeps
10 ps of hold margin at global route, is rebuilt from that stage, and is
the spare base handed over. ``eco2 on spares S3`` is ECO 2, ``TRAIN_OFF``
made from 16 spares by metal alone: it adds, removes, resizes and moves no
cell, so its instance count is S3's, and it reroutes 30 nets with no router
violation (``runs/eco2.rst``). The two are release 2.1.

``east`` is the east-facing derivative of release 3.0: ECO 2's netlist in
its own outline of 2,100 sites by 666 rows with the bus pins on the east
edge (``runs/east.rst``). E1 is the first routed layout, whose sign-off on
a copy passed with 54.4 ps of setup slack; its layer fit read 11 to 27%
off the grade's table on five layers. E2 deals the chains out by leaf with
lock-up latches and takes a layer table fitted to E1, E3 and E4 refit M2.
E4 is the layout handed over: its sign-off ended SIGNOFF PASS with 26.8 ps
of setup slack and 15.0 ps of hold slack, and the project's checks passed.
Its instance count differs from E1's by its 802 latches, 683 fewer hold
buffers and the fill cells around them.

``queue128`` is the 128-entry derivative of release 4.0: the patched RTL
with 128-entry queues, synthesized at the grade's clocks and laid out in
its own outline of 3,411 sites by 428 rows (``runs/queue128.rst``). Its
layouts L1 to L6 tried the queue row's place against the M5 straps, the
spare cover margin and the layer table, and were judged on the router's
violations and single sign-off checks; their databases were not kept and
only their violations and outcomes are recorded there. L7 is the layout
handed over: its route stopped with 13 violations at queue macro pins,
which its ECO stage's drc repair of four nets cleared, so its DRC figure
is after that stage. Its sign-off ended SIGNOFF PASS with 49.7 ps of setup
slack and 14.1 ps of hold slack, and the project's fourteen checks passed.
The WNS and hold above are the flow's own at its final stage.

Release 1.0
===========

Release 1.0 is the layout of ``place_4`` at commit ``846bf71``. ``make
signoff`` was run once from a
clean clone of that commit, with an empty home folder. It rebuilt the block
from synthesis to GDS and the hand-off views, whose read-back check passed,
and gave SIGNOFF PASS with 29 checks passed, ``record`` 18 of 18 against
``runs/signoff.csv``. The project's six checks then passed. The run took
18 minutes 18 seconds. Its DEF was identical to the one signed off for the
record, and every figure equalled the record's (setup +55.9 ps, hold
+10.2 ps, 81.9 mW, 18,907 synthesized instances). The only file that the
run changed in the clone was ``doc/layer_correlation.rst``, whose header
gives the dates of its inputs. The CI steps (``.ci/run``) ran from another
clean clone of the same commit with an empty home folder: 9 passed, 0
failed, in 7 minutes 46 seconds.

Release 1.1
===========

Release 1.1 is ECO 1 on the layout of ``place_4``, at commit ``de5111c``.
``make signoff`` was run once from a clean clone of that commit, with an
empty home folder and an empty build folder. It rebuilt release 1.0 from
synthesis to GDS and the hand-off views and gave SIGNOFF PASS with 29
checks passed and ``record`` 18 of 18, and the project's six checks passed.
It then applied the patches of ``eco/eco1/``, synthesized the patched RTL,
ran the ECO script on the rebuilt ``6_final.odb``, built the ECO's GDS and
views, and gave SIGNOFF PASS with 31 checks passed, ``record`` 18 of 18 and
all sixteen faults caught, and the seven checks of ``make checks-eco1``
passed. The run took 35 minutes 8 seconds. The DEFs of both layouts were
identical to the ones signed off for the records, and every figure equalled
the records' (release 1.0: setup +55.9 ps, hold +10.2 ps, 81.9 mW; ECO 1:
setup +55.9 ps, hold +10.2 ps, 81.9 mW, 18,702 synthesized instances). The
only file that the run changed in the clone was ``doc/layer_correlation.rst``,
whose header gives the dates of its inputs. The CI steps (``.ci/run``) ran
from a clean clone of an earlier commit of the same release work, with an
empty home folder: 11 passed, 0 failed, in 10 minutes 45 seconds.

Release 2.0
===========

Release 2.0 is the 1.0 GHz grade, the layout of ``grade_1ghz`` E, at commit
``921390d``. ``make signoff`` was run once from a clean clone of that
commit, with an empty home folder and an empty build folder. It rebuilt
release 1.0 and gave SIGNOFF PASS with 28 checks passed and ``record`` 18
of 18, and its six project checks passed. It then built ECO 1 on it and
gave SIGNOFF PASS with 30 checks passed, ``record`` 18 of 18 and all
sixteen faults caught, and its seven project checks passed. Last it built
the grade from synthesis to GDS and the hand-off views and gave SIGNOFF
PASS with 29 checks passed and ``record`` 18 of 18, and its six project
checks passed. The lock check had nothing to judge in that clone, which
has no locked copy beside it, so each run counts one check fewer than in
the project's own folder. The run took 57 minutes 27 seconds. The DEFs of
all three layouts were identical to the ones signed off for the records,
every figure equalled the records' (release 1.0: setup +55.9 ps, hold
+10.2 ps, 81.9 mW; ECO 1: setup +55.9 ps, hold +10.2 ps, 81.9 mW; grade:
setup +16.0 ps, hold +10.4 ps, 91.0 mW at 1000 ps), and the grade's LEF was
byte for byte release 1.0's. The only file that the run changed in the
clone was ``doc/layer_correlation.rst``, whose header gives the dates of
its inputs.
The CI steps (``.ci/run``) ran from a clean clone of the record commit
``40edbdd``, with an empty home folder: 16 passed, 0 failed, in 13 minutes
15 seconds.


Release 2.1
===========

Release 2.1 is the spare base ``spares`` S3 with ECO 2, at commit
``93bfb5e``. ``make signoff`` was run once from a clean clone of that
commit, with an empty home folder and an empty build folder. It built all
five levels first, from synthesis to GDS and the hand-off views, then
signed each off and ran its project checks:

- release 1.0: SIGNOFF PASS with 28 checks passed and ``record`` 18 of 18,
  and its six project checks passed;
- ECO 1: SIGNOFF FAIL on its faults check alone, with every other check
  passed (29) and ``record`` 18 of 18, and its seven project checks passed.
  The faults check copies the whole project once for each of the 16
  faults at the same time, and the copies stopped with "No space left on
  device": the disk held about 44 GB of copies that earlier runs had left
  in ``/var/tmp``. Once these were removed, ``signoff run
  signoff/frogfish_eco1.toml`` in the same clone gave SIGNOFF PASS with 30
  checks passed, all 16 faults caught and ``record`` 18 of 18, in 34
  minutes, with ``/var/tmp`` at 46 GB at its peak;
- release 2.0: SIGNOFF PASS with 29 checks passed and ``record`` 18 of 18,
  and its six project checks passed;
- the spare base: SIGNOFF PASS with 29 checks passed and ``record`` 18 of
  18, and its eight project checks passed;
- ECO 2: SIGNOFF PASS with 30 checks passed, all 13 faults caught and
  ``record`` 18 of 18, and its ten project checks passed.

The lock check had nothing to judge in that clone, which has no locked
copy beside it, so each run counts one check fewer than in the project's
own folder. The run took 114 minutes 35 seconds and ended with exit 2, for
ECO 1's faults check alone. The DEFs of all five layouts were identical to
the ones signed off for the records, those of releases 1.0, 1.1 and 2.0 to
the ones of release 2.0's run, and every recorded figure equalled the
records' (spare base and ECO 2: setup +73.5 ps, hold +10.9 ps, 91.0 mW at
1000 ps). The LEF views of the grade, the spare base and ECO 2 were byte
for byte release 1.0's. The only file that the run changed in the clone
was ``doc/layer_correlation.rst``, whose header gives the dates of its
inputs.

The CI steps (``.ci/run``) ran from a clean clone of the release commit
``93bfb5e``, with an empty home folder, beside the release run: 18 passed,
0 failed, in 19 minutes 27 seconds.

Release 3.0
===========

Release 3.0 is the derivative ``east`` E4, at commit ``cc96f61``. ``make
signoff`` was run once from a clean clone of that commit, with an empty
home folder and an empty build folder. It built all six levels first, from
synthesis to GDS and the hand-off views, then signed each off and ran its
project checks:

- release 1.0: SIGNOFF PASS with 28 checks passed and ``record`` 18 of 18,
  and its six project checks passed;
- ECO 1: SIGNOFF PASS with 30 checks passed, all 16 faults caught and
  ``record`` 18 of 18, and its seven project checks passed;
- release 2.0: SIGNOFF PASS with 29 checks passed and ``record`` 18 of 18,
  and its six project checks passed;
- the spare base: SIGNOFF PASS with 29 checks passed and ``record`` 18 of
  18, and its eight project checks passed;
- ECO 2: SIGNOFF PASS with 30 checks passed, all 13 faults caught and
  ``record`` 18 of 18, and its ten project checks passed;
- the derivative: SIGNOFF PASS with 28 checks passed and ``record`` 18 of
  18 (setup +26.8 ps, hold +15.0 ps, 91.4 mW), and its thirteen project
  checks passed.

As in the earlier release runs, the lock check had nothing to judge in a
clone with no locked copy beside it. The run took 134 minutes 33 seconds
and ended with exit 0. The DEFs of all six layouts were identical to the
ones signed off for the records, and the LEF views of the grade, the spare
base, ECO 2 and the derivative to their recorded builds (the first three
being release 1.0's). The only files that the run changed in the clone were
``doc/layer_correlation.rst`` and ``doc/layer_correlation_east.rst``, whose
headers give the dates of their inputs.

The disk was sampled every 30 seconds. At its peak, during ECO 1's faults
check, the run used 53.0 GB more than at its start: 43.4 GB of the faults
check's copies in ``/var/tmp`` and 9.5 GB of build folder. The build folder
ended at 14.5 GB, and the copies are removed when each faults check ends.

The CI steps (``.ci/run``) ran from a clean clone of the release commit
``cc96f61``, with an empty home folder, beside the release run: 19 passed,
0 failed, in 22 minutes 3 seconds.


Release 4.0
===========

Release 4.0 is the 128-entry derivative ``queue128`` L7, at commit
``1fc3360``. ``make signoff`` was run once from a clean clone of that
commit, with an empty home folder and an empty build folder. It built all
seven levels first, from synthesis to GDS and the hand-off views, then
signed each off and ran its project checks:

- release 1.0: SIGNOFF PASS with 28 checks passed and ``record`` 18 of 18,
  and its six project checks passed;
- ECO 1: SIGNOFF PASS with 30 checks passed, all 16 faults caught and
  ``record`` 18 of 18, and its seven project checks passed;
- release 2.0: SIGNOFF PASS with 29 checks passed and ``record`` 18 of 18,
  and its six project checks passed;
- the spare base: SIGNOFF PASS with 29 checks passed and ``record`` 18 of
  18, and its eight project checks passed;
- ECO 2: SIGNOFF PASS with 30 checks passed, all 13 faults caught and
  ``record`` 18 of 18, and its ten project checks passed;
- the east-facing derivative: SIGNOFF PASS with 28 checks passed and
  ``record`` 18 of 18, and its thirteen project checks passed;
- the 128-entry derivative: SIGNOFF PASS with 28 checks passed and
  ``record`` 18 of 18 (setup +49.7 ps, hold +14.1 ps, 92.9 mW), and its
  fourteen project checks passed.

The lock check had nothing to judge in a clone with no locked copy beside
it. The run took 92 minutes 41 seconds and ended with exit 0. The seven
layouts with their views were built in the first 15 minutes; the
sign-offs and project checks took the rest.
The released levels' final DEFs and LEF views were compared by SHA-256
with those that ``make final eco1 grade spares eco2 eco2-synth east``
built from a clean clone of release 3.0's commit ``cc96f61`` on the same
machine: all twelve files were identical. The 128-entry derivative's DEF
and LEF were identical to those of the build that was signed off with
``--record``. The run changed no file in the clone, so the layer
correlation documents, which now name their inputs by SHA-256, stayed as
committed.

The disk was sampled every 30 seconds. At its peak, during ECO 2's sign-off,
the run used 17.5 GB more than at its start: 15.9 GB of build folder and
2.0 GB in ``/var/tmp``. The build folder ended at 17 GB.

The CI steps (``.ci/run``) ran from a clean clone of the release commit
``1fc3360``, with an empty home folder, beside the release run: 15 passed,
0 failed, in 9 minutes 5 seconds.
