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
layer table, stage margins and clock tree settings, so its netlist is what
differs: the patched RTL synthesized against the grade's constraints.

The grade was built and signed off with::

    make grade
    signoff run signoff/frogfish_1ghz.toml -j 4 --record
    make checks-grade

Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner (FF, 0.77 V, 25 C) for hold, with the constraints' 33 ps and 8 ps of
uncertainty.

Synthesis
=========

The release's synthesis script ran on the patched RTL against
``constraints/frogfish_1ghz_func.sdc``. The table compares the netlist with
release 1.1's, which the same script made at 1111 ps.

=================================== ================ ================
Figure                              Release 1.1,     Grade,
                                    1111 ps          1000 ps
=================================== ================ ================
Instances                           18,716           18,783
Registers                           7,202            7,202
Cell area (um2)                     3,359.2          3,380.0
LVT cell area (um2)                 145.4            189.3
Estimated slack (ps)                +3               -40
Starting utilization                53.25%           53.28%
=================================== ================ ================

The cells grew by 20.8 um2, well inside the 168.2 um2 that the target of
53% within one point leaves on the fixed outline (SG-2), so the netlist was
taken as it came. The estimate's worst path runs from
``u_thread_arbiter.tables_ready`` through an inverter and an AND3 to
``update_ready``, a port path that the layout met with +109.2 ps (below).

Trials
======

Two layouts were built to GDS from the same netlist and the same placement.
Trial A keeps release 1.0's clock tree settings. Trial B adds the late
clock branch of the plan's item 3: after the tree, each table macro's clock
pin and the clock pins of ``u_thread_arbiter.sweep_row``, ``u_btb.pending_*``
and ``u_direction_table.pending_row`` were moved behind one BUFx4 on each
leaf that they shared (237 pins behind 22 buffers), and ``tables_ready``
stayed on the tree (GR-2). The table gives the flow's figures at each stage
(worst setup slack at SS over all endpoints) and the hold buffers at the
end.

==================================== ============ ============
Figure                               A            B
==================================== ============ ============
Placement, setup (ps)                +102.9       +102.9
Clock tree, setup (ps)               +21.6        +4.5
Global route, setup (ps)             +35.6        +40.1
Final, setup on the router's RC (ps) +40.2        +50.4
Final, hold (ps)                     +9.7         +10.9
Overflow, first and last route       0 and 0      0 and 0
Hold buffers, shift links            649          655
Hold buffers, port paths             837          820
Hold buffers, macro inputs           1,036        971
Hold buffers, other register paths   327          649
SLVT share (``slvt_share``)          4.34%        2.46%
Global-route wire length (um)        342,440      348,716
==================================== ============ ============

Both trials met timing in the flow. Trial A was kept, because trial B's
gain on P0 was 1.7 ps and it cost 246 more hold buffers (below).

P0 and the late branch
======================

The timing sessions below are ``flow/lib/path_classes.tcl`` on each trial's
final database and its OpenRCX parasitics, at SS with the grade's
constraints, as sign-off times them. The table gives the worst slack of the
classes that the late branch touches, the table macros' clock arrival after
the mean register arrival, and the hold buffers whose chain ends on a table
macro's input.

==================================== ============ ============
Figure                               A            B
==================================== ============ ============
P0 table address and enables (ps)    +59.7        +61.4
Table write data (ps)                +56.3        +60.7
P1 table read (ps)                   +56.9        +83.3
Update, redirect and training (ps)   +102.6       +75.0
Counter macros after the mean (ps)   +21.3, +50.1 +78.0, +107.2
BTB macros after the mean (ps)       +11.5 to +49.4 +68.7 to +106.4
Hold buffers, counter macro inputs   894          809
Hold buffers, BTB macro inputs       127          137
==================================== ============ ============

The late branch clocked the table macros 57 to 59 ps later than in A, above
the 30 ps that the plan first allowed, because one buffer is the smallest
step of the method. P0 kept 61.4 ps against 59.7 ps: the repairs after the
tree stop at their margins, so the branch's time went into fewer repairs
(SLVT share 2.46% against 4.34%) rather than into P0's slack. It saved 85
hold buffers on the counter macros' inputs and cost 10 on the BTB
macros', and the late registers, which now capture from short paths of the
register tree, took 322 more. The lever was dropped (SG-1), and
``flow/frogfish_1ghz/clock.tcl`` keeps its late list empty.

Trial B did not carry the planned latency into the placement's
constraints, which SG-1's fix asked for, because it shared A's placement,
which had left every endpoint 102.9 ps or more.

Path classes
============

The table gives the grade's path classes on A's final database, beside
``place_4``'s at 1000 ps from the plan, from the same session and sorting.

========================================== ============ ============
Class                                      ``place_4``  Grade (A)
                                           at 1000 ps   
========================================== ============ ============
fetch port, in and out                     +77.3        +73.5
redirect port, in and out                  +41.7        +85.6
update port, in and out                    +38.6        +109.2
AXI4-Lite port, in and out                 +322.0       +390.2
scan and test ports                        +159.4       +173.2
event counter carry                        -55.2        +48.0
P0 table address and enables               -10.7        +59.7
table write data                           +39.5        +56.3
P1 table read                              +71.5        +56.9
queue macro inputs                         +58.3        +128.6
P2 stack top and next address              +7.2         +74.9
P3 thread state, stack and queue pointers  +56.1        +56.4
fetch port registers                       +29.8        +79.9
update, redirect and training registers    +41.7        +102.6
========================================== ============ ============

Every class that missed or lay under the placement margin in ``place_4`` at
1000 ps closed by synthesis at the grade's clock and the flow's repairs,
without RTL change, so no class needed the three attempts of SG-3.

SIGNOFF_SECTION

Layer correlation
=================

On trial A's routed nets the released layer table failed the capacitance
target on M7 alone: the table's 0.171 fF/um reads +13.7% from the fitted
0.1505 fF/um (``make checks-grade``). Every other layer stayed within 3.2%
(M2 -3.2%, M5 +2.6%). The same fit gave 0.1694 fF/um on ``place_4``.

M7 carries the least wire of the signal layers (15,406 um on 1,141 nets,
6% of the total), so its fitted value rests on few nets and also takes up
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
macros in the grade, and its surroundings are sparser: 4.9% fewer M6
crossings a um and one track neighbour on 11.6% of its sides against
13.3%. The grade's M7 wires therefore couple less to their neighbours,
and a single value a layer cannot follow that from layout to layout on a
layer this sparse.


What failed on the way
======================

- The view check read only the ``create_clock`` lines of the views'
  constraints, and the grade's constraints take their periods from a clock
  file that they source, so the first check stopped with "no create_clock".
  The check now follows the files that the constraints source and runs
  their ``set`` lines too. Release 1.0's views were built again by it and
  came out the same (``runs/runs.rst``, release 2.0).
- The grade's make rules were first run to placement on this netlist
  before the plan was committed. That placement was not used for the plan,
  and trial A reused it, since its inputs had not changed.
- The clock tree stage's repair left +21.6 ps in A, under its 30 ps margin.
  ``stage_margin`` judges what that stage saw as met against sign-off.

Not done or unchecked
=====================

- Trial A carries 712 more hold buffers than ``place_4`` (2,849 against
  2,137), in every class. The cause was not traced. A probe of single paths
  found two or three buffers on each counter macro's write data bit in both
  layouts, with 40 to 60 ps of hold slack left at FF.
- The late branch was tried at one step of delay only. A smaller step
  would have needed a smaller buffer or a split leaf, and was not tried
  once P0 had met its margins without it.
