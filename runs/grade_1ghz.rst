=================================
Frogfish-FTQ 1.0 GHz grade
=================================

.. sectnum::

Design and run
==============

The grade re-implements release 1.1's RTL (``rtl/`` with
``eco/eco1/rtl.patch``) at a ``core_clk`` period of 1000 ps and an
``axi_clk`` period of 2000 ps, on release 1.0's outline, pins and pin
order. Its plan and budgets are in the specification (section "Speed grade
1.0 GHz"), and the reviews of that plan are rows SG-1 to SG-4 and GR-1 to
GR-8 of ``doc/design_review.rst``. The grade's settings
(``flow/frogfish_1ghz/``) take release 1.0's macro arrangement, pin order,
stage margins and clock tree settings, and its layer table differs from
release 1.0's on M7's capacitance alone. What differs otherwise is the
netlist, the patched RTL synthesized against the grade's constraints.

The grade was built and signed off with::

    make grade
    signoff run signoff/frogfish_1ghz.toml -j 4 --record
    make checks-grade

Each trial's layout was built by ``make grade`` with its settings, B's in a
folder of its own from A's placement, and the trials without a whole
sign-off were timed by ``signoff run signoff/frogfish_1ghz.toml --only
parasitics,slack -j 4 --out FOLDER``, each into a folder of its own.

Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner (FF, 0.77 V, 0 C) for hold, with the constraints' 33 ps and 8 ps of
uncertainty.

Synthesis
=========

The release's synthesis script ran on the patched RTL against
``constraints/frogfish_1ghz_func.sdc``. The table compares the netlist with
release 1.1's, which the same script made at 1111 ps.

==================================== ================ ================
Figure                               Release 1.1,     Grade,
                                     1111 ps          1000 ps
==================================== ================ ================
Cells, without the 14 macros         18,702           18,769
Registers                            7,202            7,202
Cell area (um2)                      3,359.2          3,380.0
LVT cell area (um2)                  145.4            189.3
Estimated slack (ps)                 +3               -40
Starting utilization                 53.18%           53.28%
==================================== ================ ================

The cells grew by 20.8 um2, well inside the 168.2 um2 that the target of
53% within one point leaves on the fixed outline (SG-2), so the netlist was
taken as it came. The estimate's worst path runs from
``u_thread_arbiter.tables_ready`` through an inverter and an AND3 to
``update_ready``, a port path that the layout handed over meets with
+96.3 ps at sign-off.

Trials
======

Five layouts were built to GDS from the same netlist, which came out the
same for every layer table. A keeps release 1.0's settings. B adds the late
clock branch of the plan's item 3 to A's placement. After the tree, each
table macro's clock pin and the clock pins of ``u_thread_arbiter.sweep_row``,
``u_btb.pending_*`` and ``u_direction_table.pending_row`` were moved behind
one BUFx4 on each leaf that they shared (237 pins behind 22 buffers), and
``tables_ready`` stayed on the tree (GR-2). The 231 registers are
``u_direction_table.pending_row`` (128), ``u_btb.pending_target`` (76),
``pending_slot`` (6), ``pending_type``, ``pending_write`` and
``pending_second`` (4 each), ``pending_advance`` (1) and
``u_thread_arbiter.sweep_row`` (8). C, D and E keep A's settings
with the grade's own M7 capacitance in the layer table (section
"Layer correlation"), and E, with the port repair of its ECO stage (section
"ECO stage"), is the layout handed over. The table gives the flow's figures
at each stage (worst setup slack at SS over every endpoint), the hold
buffers at the end, and sign-off's figures from ``signoff run --only
parasitics,slack`` (A and E from the whole sign-off). E's final and
sign-off figures are those after its ECO stage.

==================================== ======== ======== ======== ======== ========
Figure                               A        B        C        D        E
==================================== ======== ======== ======== ======== ========
M7 in the layer table (fF/um)        0.171    0.171    0.160    0.149    0.153
Placement, setup (ps)                +102.9   +102.9   +88.5    +93.3    +99.1
Clock tree, setup (ps)               +21.6    +4.5     +49.8    +19.9    +22.9
Global route, setup (ps)             +35.6    +40.1    +34.5    +29.7    +34.5
Final, setup on the router's RC (ps) +40.2    +50.4    +40.7    +27.0    +12.1
Final, hold (ps)                     +9.7     +10.9    +10.9    +11.0    +11.0
Overflow, first and last route       0 and 0  0 and 0  0 and 0  0 and 0  0 and 0
Hold buffers, shift links            649      655      599      502      727
Hold buffers, port paths             837      820      537      628      522
Hold buffers, macro inputs           1,036    971      575      550      723
Hold buffers, other register paths   327      649      332      244      313
SLVT share (``slvt_share``)          4.34%    2.46%    5.18%    4.23%    4.61%
Global-route wire length (um)        342,440  348,716  342,613  343,938  340,186
Sign-off setup, func SS (ps)         +52.7    not run  +57.1    +34.7    +16.0
Sign-off hold, FF (ps)               +9.6     not run  +10.8    +10.4    +10.4
M7 fit to sign-off's RC (fF/um)      0.1505   not run  0.1469   0.1624   0.1556
==================================== ======== ======== ======== ======== ========

Every layout met timing in the flow with no overflow, and A, C, D and E
met it at sign-off. A's
whole sign-off gave SIGNOFF PASS, but the project's capacitance check
failed on M7, which C, D and E then addressed. B's late branch gained P0
1.7 ps and cost 246 hold buffers (next section). The clock tree stage's
repair stopped under its 30 ps margin in every trial but C, and the
global route stage met its 15 ps in every one.

The hold buffers moved by up to 925 from layout to layout with no change
that bears on hold (A against C differ in M7's capacitance alone). Each
trial's repairs follow a different placement from there on, and the
largest swings are on macro inputs and port paths, whose clock arrivals
follow the tree that each placement gets.

P0 and the late branch
======================

The timing sessions below are ``flow/lib/path_classes.tcl`` on each trial's
final database and its OpenRCX parasitics, at SS with the grade's
constraints, as sign-off times them. The table gives the worst slack of the
classes that the late branch touches, the table macros' clock arrival after
the mean register arrival, and the hold buffers whose chain ends on a table
macro's input.

==================================== ============== ==============
Figure                               A              B
==================================== ============== ==============
P0 table address and enables (ps)    +59.7          +61.4
Table write data (ps)                +56.3          +60.7
P1 table read (ps)                   +56.9          +83.3
Update, redirect and training (ps)   +102.6         +75.0
Counter macros after the mean (ps)   +21.3, +50.1   +78.0, +107.2
BTB macros after the mean (ps)       +11.5 to +49.4 +68.7 to +106.4
Hold buffers, counter macro inputs   894            809
Hold buffers, BTB macro inputs       127            137
==================================== ============== ==============

The late branch clocked the table macros 56.6 to 57.2 ps later than in A,
one buffer and its wire, which is the smallest step of the method. P0 kept
61.4 ps against 59.7 ps. The repairs after the tree stop at their margins,
so the branch's time went into fewer repairs
(SLVT share 2.46% against 4.34%) rather than into P0's slack. It saved 85
hold buffers on the counter macros' inputs and cost 10 on the BTB
macros', and the late registers, which now capture from short paths of the
register tree, took 322 more. The lever was dropped (SG-1), and
``flow/frogfish_1ghz/clock.tcl`` keeps its late list empty.

Trial B did not carry the planned latency into the placement's
constraints, which the plan and GR-8 describe, because it shared A's
placement, which had left every endpoint 102.9 ps or more.

Path classes
============

The table gives the grade's path classes on E's final database, after its
ECO stage, beside ``place_4``'s at 1000 ps from the plan, from the same
session and sorting. The session agrees with sign-off on register paths
(the counter carry on E, +44.7 ps against +44.8 ps) and on the fetch port
(+15.3 ps against +16.0 ps), but reads the ready outputs lower
(``redirect_ready`` +49.2 ps against +69.4 ps). The difference was later
traced to the two timers' reading of an output's reference register
(specification, section "Budgets at 1000 ps"): the session's figures on
output paths are the more cautious.

========================================== ============ ============
Class                                      ``place_4``  Grade (E)
                                           at 1000 ps
========================================== ============ ============
fetch port, in and out                     +75.9        +15.3
redirect port, in and out                  +40.3        +49.2
update port, in and out                    +37.2        +76.1
AXI4-Lite port, in and out                 +322.0       +372.6
scan and test ports                        +158.0       +175.2
event counter carry                        -55.2        +44.7
P0 table address and enables               -10.7        +64.0
table write data                           +39.5        +83.9
P1 table read                              +71.5        +95.7
queue macro inputs                         +58.3        +65.4
P2 stack top and next address              +7.2         +72.5
P3 thread state, stack and queue pointers  +56.1        +82.0
fetch port registers                       +29.8        +72.5
update, redirect and training registers    +41.7        +106.7
========================================== ============ ============

Every class that missed or lay under the placement margin in ``place_4`` at
1000 ps closed by synthesis at the grade's clock and the flow's repairs,
without RTL change, so no class needed the three attempts of SG-3. The
table macros are clocked 38.5 to 59.0 ps after the mean register arrival
on E without any late branch, because each takes a copy of its nearest
leaf buffer beside its pin at the end of a long leaf wire.

ECO stage
=========

The whole sign-off of E as routed failed one item of one check::

    FAIL  electrical   12 of 13 items passed, 767 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fetch_ready

Setup repair at placement had rebuilt the logic behind ``fetch_ready``
(``remap4070``, an AND2x4) with the port's buffer in it, so the port met
logic directly. A's placement, made by the same flow from the same netlist
with another layer table, had kept the buffer. The flow's ECO stage has a
repair for this, ``ports``, which the grade's settings run. Every switching
port whose net reaches logic without a buffer gets one of the port driver
cell (BUFx4), beside the port, and the touched nets are routed again
incrementally. On E it added a buffer on ``fetch_ready`` and one on
``test_mode``, whose buffer from the placement stage later repairs had
removed in this layout and in release 1.0's. ``test_mode`` is held by case
analysis in both modes, so sign-off asks for no buffer there. Four nets were
routed again, and the router ended with no violation.

The port buffer costs the ``fetch_ready`` paths 33 ps. At sign-off the path
from ``fetch_ready`` to ``u_event_counters.counts[72]`` went from +49.4 ps
to +16.0 ps and became the block's worst, against +44.8 ps before on
another counter path. Hold stayed at +10.4 ps. The ECO stage
runs no setup repair, and none was needed.

Sign-off
========

The grade's configuration (``signoff/frogfish_1ghz.toml``) includes its
locked limits and the block's shared settings, names the patched design
with its twelve bench runs at a 1.0 ns period, and holds the outline,
ports, pins and pin order to release 1.0's final DEF. The whole sign-off of
E with ``--record`` gave SIGNOFF PASS with 29 checks passed, in 30 minutes
at four jobs, and wrote the grade's rows of ``runs/signoff.csv`` beside
those of releases 1.0 and 1.1, which it left as they were. The table
compares the grade with release 1.0.

=================================== ================ ================
Figure                              Release 1.0      Grade (E)
=================================== ================ ================
``core_clk`` period (ps)            1111             1000
Setup slack, func SS (ps)           +55.9            +16.0
Hold slack, FF (ps)                 +10.2            +10.4
Setup slack, shift SS (ns)          +5.589           +5.596
Static drop, VDD / VSS              2.17% / 2.21%    2.41% / 2.44%
Power, workload at TT (mW)          81.9             91.0
Clock skew (ps)                     34.8             37.4
Port skew (ps)                      14.5             21.8
Synthesized cells                   18,907           18,769
Cells placed, without fill and taps 23,975           24,346
Wire length (um)                    284,332          281,423
Excepted endpoints                  10,788           10,792
=================================== ================ ================

The port skew stays within its 50.0 ps at 1000 ps, and the drop on VSS
within 3%, at a queue macro of thread 3 (116.97, 29.04 um). The frozen
check compared the outline, ports, pins and pin order with release 1.0's
final DEF and passed. Mutants caught were 29 of 30 and 18 of 20, the
survivors of release 1.1.

Report excerpt
--------------

The lines below are taken from the sign-off run's output (checks with their
item counts, then the main figures).

::

    PASS  frozen       4 of 4 items passed, 131 s
    PASS  design       14 of 14 items passed, 134 s
    PASS  electrical   13 of 13 items passed, 311 s
    PASS  slack        36 of 36 items passed, 312 s
    PASS  ir           2 of 2 items passed, 1246 s
    PASS  gatesim      24 of 24 items passed, 1627 s
    PASS  drc          3 of 3 items passed, 1707 s
    PASS  mutants      2 of 2 items passed, 1818 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_throughput_pct=100 bench_cycles=19526 bench_throughput_trained_pct=100
      synth_cells=18769 die_area_um2=21042 core_area_um2=20404 cell_area_um2=4410.3
      wire_length_um=2.8142e+05 power_mw=90.954 period_ns=1 setup_slack_ns=0.016002
      hold_slack_ns=0.010356 timed_endpoints=31750 exceptions=8 excepted_endpoints=10792
    SIGNOFF PASS frogfish_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Project checks
==============

On E ``make checks-grade`` ran the six checks below. All passed.

- slvt_share: 4.61% of 24,360 logic cells and macros.
- wire_cap_correlation, against the grade's layer table: within 2.6% on
  every layer (M4 -2.6%, M3 +2.5%, M7 -1.6%), resistance within 1.0%.
- stage_margin: no endpoint that met a stage's setup margin fails sign-off
  by more than 10 ps, over 15,767 endpoints. Hold at global route reads
  within 7.0 ps of sign-off on register paths (margin 9 ps) and 3.5 ps on
  port paths (margin 12 ps).
- start_utilization: 53.28% on the fixed outline.
- scan_shift: 20 chains and 7,198 flops flushed clean.
- xprop_reset: no unknown control output after either reset, on the
  patched RTL and on the grade's netlist.

The picture shows E's routed layout (``make grade-picture``).

.. image:: ../doc/frogfish_1ghz_route.png
   :width: 600
   :alt: Routed layout of the 1.0 GHz grade

Layer correlation
=================

On trial A's routed nets the released layer table failed the capacitance
target on M7 alone, where the table's 0.171 fF/um reads +13.7% from the fitted
0.1505 fF/um (``make checks-grade``). Every other layer stayed within 3.2%
(M2 -3.2%, M5 +2.6%). The same fit gave 0.1694 fF/um on ``place_4``.

M7 carries the least wire of the signal layers (15,406 um on 1,141 nets,
6% of the signal wire that the check fits), so its fitted value rests on few nets and also takes up
what those nets carry besides wire. ``flow/lib/layer_fit_probe.py`` fitted
the same nets again with M7 split into the part over a macro and the rest,
and with a capacitance for each via cut. The table compares the two
layouts.

=================================== ================ ================
Figure                              ``place_4``      Grade (A)
=================================== ================ ================
M7 fit, check's model (fF/um)       0.1694           0.1505
M7 over macros, share of its wire   19.0%            25.6%
M7 fit with cuts, away from macros  0.1253           0.1100
M7 fit with cuts, over macros       0.1485           0.1367
V5 and V6, each cut (fF)            0.079, 0.151     0.120, 0.160
M6 crossings under M7, a um         6.74             6.41
M7 sides with a wire a track away   13.3%            11.6%
=================================== ================ ================

The fit with cuts gives the upper via stacks 0.08 to 0.16 fF a cut, which
the check's model, with lengths only, puts on M7. Wire over the macros
reads more than wire elsewhere in both layouts, so the larger share over
macros is not the cause. The wire itself reads 12% less away from the
macros in the grade, and its surroundings are sparser, with 4.9% fewer M6
crossings a um and one track neighbour on 11.6% of its sides against
13.3%. The grade's M7 wires therefore couple less to their neighbours,
and a single value a layer cannot follow that from layout to layout on a
layer this sparse.

The grade therefore has its own layer table,
``flow/frogfish_1ghz/layer_rc.tcl``, which differs from release 1.0's on
M7's capacitance alone. Release 1.0's table stays as it is, and releases
1.0 and 1.1 build as before. Synthesis reads the grade's table too, and its
netlist came out the same for every M7 value. The refits, each a fit of the
check's model by ``flow/lib/layer_fit_probe.py --pool``, are given in the
table.

===== ==================================== ========= ========= ========
Trial M7 taken from the fit over           M7 table  M7 fit    Error
===== ==================================== ========= ========= ========
A     released table                       0.171     0.1505    +13.7%
C     ``place_4`` and A                    0.160     0.1469    +8.9%
D     A and C                              0.149     0.1624    -8.2%
E     A, C and D                           0.153     0.1556    -1.6%
===== ==================================== ========= ========= ========

C and D failed the check in opposite directions. M7's fit moved by about
5% either way from layout to layout, so a value fitted to one or two
layouts could land outside 8% on the next. The fit over the grade's three
layouts lies within 6% of each of them, and E, the layout handed over,
reads within 2.6% of the table on every layer (M2 +0.4%, M3 +2.5%, M4
-2.6%, M5 -0.4%, M6 +0.5%, M7 -1.6%).


What failed on the way
======================

- E's whole sign-off as routed failed the port buffer item on
  ``fetch_ready`` (section "ECO stage").
- A's whole sign-off passed, but ``wire_cap_correlation`` failed on M7
  (+13.7%), and the first two refits of the grade's table failed it again
  on C (+8.9%) and D (-8.2%). Section "Layer correlation" gives the cause
  and the third refit.
- The view check read only the ``create_clock`` lines of the views'
  constraints, and the grade's constraints take their periods from a clock
  file that they source, so the first check stopped with "no create_clock".
  The check now follows the files that the constraints source and runs
  their ``set`` lines too. Release 1.0's views were built again by it and
  passed.
- The path-class session first loaded both corners with parasitics on the
  slow one only, so the port budgets counted from a register picked with
  the fast corner's wires missing. It now loads the slow corner alone, as
  sign-off's session does, and reads the parasitics again after the
  constraints. The plan's port classes moved by up to 1.4 ps, and E's
  ``redirect_ready`` from +41.7 ps to +49.2 ps.
- The grade's make rules were first run to placement on this netlist
  before the plan was committed. That placement was not used for the plan,
  and trial A reused it, since its inputs had not changed.

Not done or unchecked
=====================

- The hold buffer count moved from 1,924 to 2,849 between trials that
  differ in M7's capacitance alone. The cause of the spread was not traced
  beyond the class counts. A probe of single paths on A found two or three
  buffers on each counter macro's write data bit, with 40 to 60 ps of hold
  slack left at FF, as on ``place_4``.
- The late branch was tried at one step of delay only, on A's placement
  and without the planned latency in the placement's constraints. A smaller
  step would have needed a smaller buffer or a split leaf, and was not
  tried once P0 had met its margins without it.
- The placement stage does not hold the port buffers against the repairs
  that rebuild logic, so any layout can lose one. Release 1.0's layout
  lost none on a switching port (its sign-off passes the item), and the
  ECO stage's ``ports`` repair mends the grade's.
- B was not signed off. Its figures come from the flow and from the
  path-class session on its final database.
