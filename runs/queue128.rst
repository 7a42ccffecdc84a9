==============================================
Frogfish-FTQ derivative with 128-entry queues
==============================================

.. sectnum::

Design and run
==============

The derivative, ``frogfish_queue128``, is release 2.1's function with
128-entry fetch-target queues in ``fakeregfile_128x64`` macros, at the
1.0 GHz grade's clocks, with spare cells, in its own outline for the
south-facing slot. Its plan is the specification's section "Derivative
with 128-entry fetch-target queues", and the reviews of that plan are rows
DQ-1 to DQ-3 and QR-1 to QR-8 of ``doc/design_review.rst``. Its sources
are ECO 2's with ``derivatives/queue128/*.patch``, its settings are in
``flow/frogfish_queue128/``.

The layout handed over (L7 below) was built and signed off with::

    make queue128
    signoff run signoff/frogfish_queue128.toml -j 8 --record
    make checks-queue128

The earlier layouts were judged on the flow's reports, the router's
violation report and, for L2 and L6, sign-off runs of single checks on a
folder of their own.

Outline from the first netlist
==============================

The patched RTL was synthesized at 1000 ps with the release's script
(``make queue128-synth``):

.. code-block:: text

   instances       18941
   macros          14
   registers       7231
   cell_area_um2   3413.8
   macro_area_um2  7865.1
   core_area_um2   21281
   estimate_slack_ps  -27

Against ECO 2's netlist (3,380.4 um2 of cells, 18,803 instances) the
wider indices and pointers add 33.4 um2 and 138 instances, and the macros
374.5 um2. At 53% the core needs 21,281 um2, which on the eight-row step
at 1.6:1 is 428 rows by 3,411 sites. The floorplan reported:

.. code-block:: text

   outline: core_width_um        184.194
   outline: core_height_um       115.560
   outline: core_area_um2        21285.5
   outline: aspect_ratio         1.594
   outline: start_utilization    0.5299
   outline: die_width_um         186.354
   outline: die_height_um        117.720
   pins: 288 on the south edge, 0.626 um apart from x 3.1
   pins: 152 on the north edge, 0.640 um apart from x 44.5

The die is 21,937.6 um2 against the limit of 22,000 um2. The synthesis
estimate missed the clock by 27 ps on the reset synchronizer's path to
``update_ready``, as ECO 2's did, and placement met every class with more
than the 50 ps margin (section 4).

Floorplan
=========

The first floorplan (L1) centred the queue row between the BTB columns,
7.22 um from each. Global placement of it is shown below: the logic
settles in the middle band and the port band, and the lower corners under
the table macros stay empty, as in release 1.0. The trial global route had
no overflow (largest use 31% on M4), and its tightest place, 119% of what
detailed routing can fill, lay at the top of the queue row. The picture was
drawn by ``make queue128-picture`` on L1's placement, and the layout handed
over is in the README and in ``doc/frogfish_queue128_*.png``.

.. image:: queue128_first_place.png
   :width: 300

L1's route stopped with 226 violations, all at the pins of thread 1's
high half (x = 84.8 um). An M5 strap stood 0.27 um inside that macro's pin
edge. The 128-entry macro's M4 power stripes start 0.024 um from its
signal pins, against 0.072 um in the 64-entry macro, so a wire that ends
past a pin breaks spacing at once. The row was moved to release 1.0's
phase against the 2.7 um strap pitch (``queue_row_grid``), 0.594 um east,
and L2 routed with no violation. Release 1.0's absolute position, which
also keeps its phase against the 0.048 um M5 tracks, was tried on L5 and
left 1,671 violations at every queue macro's pins, so the 128-entry
macro's pins do not want the 64-entry macro's position.

The floorplan check of every row arrangement now prints the queue row's
side gaps and its height against the BTB ways. For the layout handed
over:

.. code-block:: text

   floorplan: queue row 86.880 um wide between BTB columns 101.314 um apart,
              7.808 um west and 6.626 um east
   floorplan: queue row 14.040 to 47.640 um, 17.040 um beside the lower ways,
              upper ways from 73.560 um, middle band 67.920 um

Path classes at placement
=========================

``make queue128-classes-place`` times L7's placed database at SS with
ideal clocks and placement wire estimates, each endpoint's worst path
sorted into the block's classes. Every class meets the placement margin
of 50 ps.

========================================== ========= =========
Class                                      Endpoints Worst (ps)
========================================== ========= =========
fetch port, in and out                     294       +112.7
redirect port, in and out                  58        +115.2
update port, in and out                    102       +149.8
AXI4-Lite port, in and out                 95        +388.0
event counter carry                        896       +101.6
P0 table address and enables               60        +117.7
table write data                           512       +207.5
P1 table read                              234       +200.9
queue macro inputs                         640       +154.1
P2 stack top and next address              212       +139.9
P3 thread state, stack and queue pointers  9,829     +147.6
update, redirect and training registers    906       +165.0
========================================== ========= =========

The compares that the 7-bit index widens were read from the same run's
``paths.tsv``, as the endpoints whose worst path starts and ends where the
table gives. Each endpoint's worst path alone is listed there, so a
compare that is not on it is not seen.

========================== ================================ ========================== =========
Compare                    From                             To                         Worst (ps)
========================== ================================ ========================== =========
Queue full, into P0        ``u_target_queue.write_pointer`` counter macro ``ce_in``    +117.7
Handover limit, into the   ``u_target_queue.drain_pointer`` queue macro ``ren_in``     +154.1
drain read
Redirect offset and range  ``u_redirect_unit.flush_thread`` ``u_update_unit``          +165.0
into the update unit
Redirect offset into the   ``u_redirect_unit.flush_thread`` ``retire_pointer``         +185.9
queue pointers
========================== ================================ ========================== =========

The first netlist's estimate had put the queue-full path into P0 at
+22.0 ps and the redirect-to-update chain at +23.8 ps (design review
QR-3). Placement's repair met both with room, and no netlist change was
made.

Layouts
=======

Each layout ran the whole flow from the floorplan at four threads in
about four minutes. The table gives the spare clusters, the router's
violations after detailed routing and what became of each layout.

====== ====================================== ======== ========== ===============================
Layout Change                                 Clusters Violations Outcome
====== ====================================== ======== ========== ===============================
L1     first floorplan, row centred           42       226        final stage refused to extract
L2     row on release 1.0's strap phase       42       0          setup +47.9 ps, hold +13.8 ps
                                                                  (sign-off slack alone)
L3     spare cover margin 2.5 um              67       20         not taken
L4     margin 1.0 um                          59       17         not taken
L5     release 1.0's absolute row position,   68       1,671      not taken
       margin 2.5 um
L6     margin 1.5 um                          58       0          17 sign-off checks passed,
                                                                  M2 +9.5% against extraction
L7     M2 at L6's fit, drc repair in the ECO  55       13, then 0 handed over
       stage
====== ====================================== ======== ========== ===============================

Spare cover margin. The cover step measures placed cells to each strip's
midpoint, and the spare set check measures the final layout to each
cluster's median cell, which starts 1.1 um from it. The first try of a
2.5 um margin stopped placement: a cell in the middle of thread 1's queue
channel lay 18.9 um from the nearest site that a cluster can take, and
with the margin no site was near enough. The cover step now takes a site
within the limit itself for such a cell. Margins of 0, 0.5, 1.0, 1.5 and
2.5 um on L2's floorplan then gave 45, 46, 59, 58 and 67 clusters and 0,
27, 17, 0 and 20 router violations, every one at a queue macro's pins.
The violations do not follow the margin, and the derivative takes 1.5 um,
the largest that routed clean.

Layer table. The grade's table read M2 9.5% high on L6 (0.174 against a
fit of 0.1589 fF/um), over the 8% rule, and every other layer within
4.2%. L7 takes the fit. Its route stopped with 13 violations at queue
pins, and the ECO stage's new drc repair routed the four nets of those
violations again from scratch, with none left:

.. code-block:: text

   [WARNING DRT-9910] 13 violations are left after 8 rounds; this layout does not close.
   eco: 4 nets in the router's violations
   eco: 0 instances added, 0 removed, 0 resized, 0 moved, 4 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

On L7, M2's fit moved again, to 0.1666 fF/um (-4.6%), and M7 read -7.4%,
within the rule but close to it (``doc/layer_correlation_queue128.rst``).

Hold-buffer classes
===================

The hold buffers after the global route stage's repair of L7 stand
against the east-facing derivative's layout E4:

=================== ========= ==========
Class               E4        L7
=================== ========= ==========
Shift links         1         1
Port paths          586       688
Table macro inputs  669       596
Others              236       231
Lock-up latches     802       653
=================== ========= ==========

The chains dealt out by clock leaf keep the shift links free of hold
buffers, with one latch for each link between leaves. Port paths grew by
102. ``tools/port_hold.tcl`` on both routed databases (``5_route.odb`` of
L7 and of E4 in the development build, whose final DEFs equal those of
the release run) sorts them by bus:

===================== ==== ==== =============== ===============
Bus                   E4   L7   E4 pin to       L7 pin to
                                register (um)   register (um)
===================== ==== ==== =============== ===============
``redirect_target``   193  227  4.8             4.2
``update_branch0_*``  133  176  18.3 (target)   9.3 (target)
``update_branch1_*``  141  176  21.7 (target)   31.4 (target)
``redirect_entry``    24   23   10.6            63.1
``update_entry``      24   18   18.1            72.0
``scan_in``           44   47   86.1            64.6
others                27   21
total                 586  688
===================== ==== ==== =============== ===============

The growth is on the three 46-bit target inputs, not on the widened entry
ports, whose registers stand 63 to 72 um from their pins and need fewer.
The target registers stand as close to their pins as in E4, and their
fast-corner clock arrival sits as near the mean port arrival from which
the budgets count (``redirect_target`` +1.2 ps in L7 against +0.6 ps in
E4, from the ``sink`` rows of sign-off's fast-corner timing in the
release run). The difference is in the repair's cells: L7's
port hold buffers are all ``BUFx2``, while E4's repair took ``BUFx4`` for
121 of the 437 on the target inputs. Why the repair chose other cells was
not traced further. The table macros keep
their registers' clock arrival for P0, and hold repair pads their inputs.
P0 kept +117.7 ps at placement, +58.7 ps after the tree and +59.6 ps at
global route after hold repair (``u_direction_table.g_macro[1]``,
``ce_in``).

Function
========

The derivative's bench is ECO 2's locked testbench with the derivative's
model and testbench patches, in the released levels' twelve runs. Their
reset, register and review runs hold each reset alone in mid-traffic and
an access in the first cycle after each reset ends. The patch adds the
deep-queue cases, which ``test=queue_limits`` runs after its own (they can
also be run alone with ``+test=deep_queue``, which sign-off does not run,
since it allows twelve runs). The cases and what each printed in the whole
sign-off below:

========================================= =====================================================
Case                                      What it checks
========================================= =====================================================
``deep_fill_with_traffic``                thread 1 fills to 127 unretired entries with the
                                          fetch unit stalled while threads 0, 2 and 3 run;
                                          ``PREDICTED`` reads 127, exactly 126 are handed
                                          over, and one retire lets exactly one more through
``deep_upper_index``                      an entry handed over with an index above 63
                                          (the thread starts at entry 80) is checked
                                          against the model, and an update naming it
                                          trains the next prediction
``deep_wrap_and_restore``                 redirects and updates at upper entries and across
                                          the wrap from 127 to 0, with the restored history
                                          made visible through a direction counter
``deep_full_queue_redirect``, threads 0   a redirect at the last entry handed over in a
and 3                                     full queue: first new entry in r8 in all four
                                          rounds (entries 126, 127, 68 and 69), r9 at the
                                          latest
``deep_upper_violations``                 redirects and updates at three upper entries not
                                          handed over (one never written since reset) are
                                          taken as violations, move nothing, and the
                                          thread runs on
========================================= =====================================================

The release cases of the review run that count queue limits run with the
derivative's constants: ``queue_limits_handed_written`` (126 handed over
and 127 written, one more of each after one retire) and
``redirect_newest_retired``, whose fill reads ``PREDICTED`` against the
model and which then redirects at the newest retired entry of the full
queue (design review QR-5). ``test=queue_limits``
printed 2,497 entries handed over from the upper half of a queue. The
sustained workload printed 100% throughput in 19,528 cycles, and 100%
with every block trained.

Coverage of the derivative's RTL, over the twelve runs: 471 of 471 lines and
187 of 187 branches. Toggle and expression coverage are not measured, so
the upper index bits are covered by the deep cases above and not by a
coverage figure.

Mutants on the derivative's bench, as sign-off reported them: 28 of 30
caught over all modules (limit 85%; one other proved equivalent and one
set aside) and 18 of 20 in control logic (limit 70%; one set aside). The
four survivors:

============= ======================================= ====================================================
Mutant        Change                                  Reason no test catches it
============= ======================================= ====================================================
17 (all)      the write clock of thread 3's low       new in the derivative. The write lands half a cycle
              queue macro inverted                    early, and no entry is read in the cycle that writes
                                                      it (the macro's model gives X there), so no output
                                                      of a zero-delay run changes; static timing would see
                                                      it as a half-cycle path. Open
29 (all)      bit 30 of a counter read stuck at 0     release 1.0's survivor: no run counts 2^30 events,
                                                      and the counters have no write path. Open
91 (control)  update read slot granted while a        release 1.0's survivor: a read and a write request
              training write waits                    never meet
96 (control)  restore flag kept through a core reset  release 1.0's survivor: every thread is idle after
                                                      reset and its first redirect sets the flag
============= ======================================= ====================================================

The protocol models were not run again at 128 entries: their results do
not depend on the depth while the limits keep their relation to it
(specification, protocol models and queue depth), and ``make model-depth
MODEL_DEPTH=5`` passed both the queue and the pipeline model at 5 entries
(``doc/protocol_models.rst``).

Sign-off
========

The whole sign-off of L7, ``signoff run signoff/frogfish_queue128.toml -j
8 --record``, gave SIGNOFF PASS and wrote the derivative's 16 rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frogfish_queue128: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

Its figures, from the same run's ``report.json``:

============================== ===========================================================
Figure                         Value
============================== ===========================================================
Setup, func, SS                +49.7 ps, on the event counter carry
Hold, func, FF                 +14.1 ps
Scan shift setup, SS           +4.731 ns, ``lockup_428`` to an event counter's SI
Port skew, ``core_clk``        8.5 ps over 469 port registers (limit 50), mean arrival
                               229.7 ps at SS
Port skew, ``axi_clk``         3.9 ps over 55 port registers (limit 100)
Static drop                    1.93% on VDD and 2.03% on VSS (limit 3%), both at queue
                               macros (thread 1's and thread 2's high halves)
Power, workload at TT          92.9 mW, of it 84.6 mW in the macros (an estimate)
Die                            21,937.6 um2, 186.354 x 117.720 um
Placed cells                   25,252; 70,512 components in the DEF
Router violations, DRC         0 and 0
Timed endpoints                33,316, 8 exceptions on 10,826 endpoints
============================== ===========================================================

The queue macros take the SRAMs' 10% derate. Sign-off's effective
constraints (``timing/func/SS/effective.sdc`` of the run) hold:

.. code-block:: text

   set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
   set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]

A ``report_checks`` through ``u_target_queue.g_thread[0].u_low.u_macro``'s
``rdata_out[0]``, on sign-off's database, extraction and effective
constraints at SS, gives its read arc as 239.8 ps, against 218.0 ps with
that derate set to 1.0, a factor of 1.100.

Path classes on the final layout, ``make queue128-classes``, timed with
the final extraction at SS (excerpt):

========================================== ========= =========
Class                                      Endpoints Worst (ps)
========================================== ========= =========
event counter carry                        914       +49.6
P0 table address and enables               60        +70.2
table write data                           512       +66.3
queue macro inputs                         640       +132.2
P3 thread state, stack and queue pointers  9,836     +62.6
fetch port registers                       1,159     +82.0
update, redirect and training registers    825       +69.2
========================================== ========= =========

P0, +117.7 ps at placement and +59.6 ps at global route after hold repair,
reads +70.2 ps on the final layout, and sign-off's own slack of each
endpoint (``timing/func/SS/sta.tsv`` of the run) gives the same +70.2 ps
at ``u_direction_table.g_macro[1]``'s ``ce_in``, from
``u_target_queue.write_pointer[8]``. Of the compares, the queue-full path
into P0 reads +70.2 ps and the handover limit into the drain read
+132.2 ps. The two redirect compares are no endpoint's worst path on the
final layout, so they are not read there.

Checks and proofs
=================

``make checks-queue128`` ran the project's checks on L7 after the
sign-off: 14 passed and 0 failed. The figures:

========================== ================================================================
Check                      Result
========================== ================================================================
``slvt_share``             5.73%, 1,447 of 25,266 logic cells and macros (cap 28%)
``wire_cap_correlation``   within 7.4% on M2 to M7 (M7 -7.4%, M2 -4.6%); resistance within
                           1.3% (``doc/layer_correlation_queue128.rst``)
``stage_margin``           no endpoint that met the place, tree or global-route margin
                           misses sign-off by over 10 ps (15,897, 16,550 and 16,550
                           endpoints); hold at global route within 6.6 ps (register,
                           margin 12 ps) and 0.6 ps (port, margin 15 ps) of sign-off
``start_utilization``      52.99% (3,413.8 um2 of cells and 7,865.1 um2 of macros over
                           21,285.5 um2)
``scan_shift``             20 of 20 chains flushed, 7,282 flops
``xprop_reset``            0 unknown samples of 9 control outputs, RTL and netlist
``spare_set``              55 clusters, 2.05% of the logic area, every logic cell within
                           18.95 um of a cluster (limit 20)
floorplan, pin order       passed on the placed database and the floorplan, with their
                           bad cases
========================== ================================================================

After the tree the flow read hold at thread 3's low queue macro's
``waddr_in[1]`` as 28.3 ps, against 18.8 ps at sign-off, 0.5 ps beyond the
tree's 9 ps margin, and one more endpoint by 0.3 ps. The check does not
judge the tree's hold, since global route repairs hold on every endpoint
again, and global route stays within its margin.

``make equiv-queue128-place`` proved the placed netlist of L7, spares and
chains included, equal to the patched RTL (eqcheck exit 0, scan held off,
14 macros compared at their pins).

What failed or went unchecked
=============================

- L1's route, and the 1,671 violations of L5, as above. The router's
  result at the queue pins changes with small moves elsewhere, and the
  layout handed over needed the drc repair of four nets.
- M2's and M7's fits move from layout to layout, as on the east-facing
  derivative. M7 reads -7.4% on the layout handed over.
- The compares of section 4 are read from each endpoint's worst path,
  so a compare path that is not an endpoint's worst is not listed; on the
  final layout neither redirect compare is, and they are not read there.
- The first ``make checks-queue128`` stopped two checks as unable to run:
  the scan flush and reset checks simulated with the released macro
  models, which have no ``fakeregfile_128x64``, and the reset check's
  testbench had 6-bit entry ports. Both now take the derivative's models
  and width, and pass.
- The first whole sign-off with ``--record`` failed its design check,
  because the bench had been given a thirteenth run (``test=deep_queue``)
  and sign-off allows twelve. That run's cases already run inside
  ``test=queue_limits``, so the thirteenth run was taken out and the
  sign-off run again.
- The floorplan check judges the placed database. On the final layout its
  chain trace stops at a lock-up latch behind which hold repair put cells
  (``scan_plain_flops``, ``scan_coverage``), so it is not run there.
- Mutant 17 survives (section 7). The protocol models were not run at 128
  entries, and the first runs at 8 entries were stopped unfinished.
- Only L7's database is kept. L1 to L6 are described from their reports
  at the time, and their figures beyond those above were not recorded.
- The port-path hold buffers (688 against E4's 586) were traced to the
  target inputs and to the repair's choice of cells, and no further
  (section 6).
