===================================
Frogfish-FTQ east-facing derivative
===================================

.. sectnum::

Design and run
==============

The derivative, ``frogfish_east``, is release 2.1's function (ECO 2's
synthesized netlist, ``build/frogfish_eco2/1_synth.v``) at the 1.0 GHz
grade's clocks, in a new outline with its pin wall on the east edge and
with spare cells. Its plan is the specification's section "Derivative for
an east-facing slot", and the reviews of that plan are rows DE-1 to DE-3
and ES-1 to ES-6 of ``doc/design_review.rst``. Its settings are in
``flow/frogfish_east/``.

The layout handed over (E4 below) was built and signed off with::

    make east
    signoff run signoff/frogfish_east.toml -j 8 --record
    make checks-east

The first routed layout (E1) was signed off in whole on a copy, without
``--record``. E2 and E3 were judged on the flow's reports and its own
extraction, which gives the same layer fit as sign-off's on E1.

Floorplan
=========

The outline is release 1.0's core turned a quarter turn and cut to whole
rows, 2,100 sites by 666 rows (113.4 x 179.82 um), since an outline at
exactly 53% would need 670 rows and a die over the limit. The floorplan
reported:

.. code-block:: text

   outline: core_area_um2        20391.6
   outline: start_utilization    0.5331
   outline: die_width_um         115.560
   outline: die_height_um        181.980
   floorplan: width budget 48.44 (tables and channels) + 25.24 (prediction band, at least 20.00)
              + 25.72 (gap, queue columns and channel) + 14.00 (port band) = 113.40 um
   pins: 152 on the north edge, 0.434 um apart from x 46.5
   pins: 285 on the east edge, 0.617 um apart from y 3.1

The first arrangement had 8 um channels between the counter macros and
their BTB columns. Its placement stopped in the spare step: a cell that
global placement had left in a counter channel, at (18.4, 122.3) um, lay
more than 20 um from every grid cluster, and no cluster (5.5 um) fits in
the 4 um between the halos. A channel closed at one end by the core edge
can only be served by a cluster inside it. A hard placement blockage over
the channel was tried next and stopped legalization, since the row ends
beside the macros hold fixed end caps under it. The counter channels were
therefore widened to 10 um, and the queue columns' outer gap narrowed from
5 to 4 um, since the east column's outer side is the port band and the
west side needs only the halos. The prediction band keeps 25.2 um against
its 20 um minimum.

The first routing of that floorplan stopped in detailed routing with
DRT-0073 on 832 pins of four queue macros. Their rows stood 28.96 um apart,
off the 0.048 um M4 track step, so each queue row's origin is now snapped
to the track grid (y = 1.104, 30.096, 59.088 and 88.080 um).

The placement of the first floorplan that placed is shown below, and the
layout handed over in the README and in ``doc/frogfish_east_*.png``.

.. image:: east_first_place.png
   :width: 300

At global placement the trial global route of every layout had no
overflow (largest use 27% on M3). The estimated congestion
(``doc/frogfish_east_place_rudy.png``) is highest in the counter channels
and at the gap between the table groups, where the counters' pin wires
turn east, and the global router's map of the final layout
(``doc/frogfish_east_congestion.png``) shows the same places without
overflow.

Path classes at placement
=========================

``make east-classes-place`` times E4's placed database at SS with ideal
clocks and placement wire estimates, each endpoint's worst path sorted
into the block's classes. Every class meets the placement margin of 50 ps.

========================================== ========= =========
Class                                      Endpoints Worst (ps)
========================================== ========= =========
fetch port, in and out                     273       +139.6
redirect port, in and out                  57        +108.8
update port, in and out                    101       +130.4
AXI4-Lite port, in and out                 87        +438.7
event counter carry                        913       +90.0
P0 table address and enables               60        +80.6
table write data                           512       +157.2
P1 table read                              177       +256.6
queue macro inputs                         624       +209.6
P2 stack top and next address              212       +124.7
P3 thread state, stack and queue pointers  9,802     +134.2
update, redirect and training registers    963       +107.7
========================================== ========= =========

Layouts
=======

Each layout ran the whole flow from the floorplan at four threads in
about 3.5 minutes. The table gives the hold buffers by class after the
global route stage's repair, P0's worst setup slack there, and the flow's
own final timing. The spare base's handed-over layout is given for
comparison.

====== ===================================== ======= ======= ======= ======= ======= ====== ========
Layout Change                                Shift   Port    Table   Other   Latches P0 grt Final
                                                             macro                   (ps)   setup /
                                                                                            hold (ps)
====== ===================================== ======= ======= ======= ======= ======= ====== ========
S3     spare base, for comparison            717     570     692     206     0       --     --
E1     first routed layout                   802     540     588     245     0       47.1   44.6 / 10.6
E2     lock-up latches, chains by leaf,      0       615     671     223     767     50.6   41.1 / 13.8
       layer table refitted to E1
E3     M2 at E2's fit                        1       618     647     318     768     60.5   51.0 / 5.9
E4     M2 at the pooled fit of E2 and E3     1       586     669     236     802     37.9   19.0 / 15.4
====== ===================================== ======= ======= ======= ======= ======= ====== ========

E1. The spare base's settings on the new floorplan routed with no DRC.
Its whole sign-off on a copy passed every check but ``record``: setup
+54.4 ps, hold +11.0 ps, IR drop 2.48%, 90.8 mW, port skew 12.4 ps. The
project's layer correlation failed on five layers (section 6), and the
hold buffers were about the spare base's, 2,175 against 2,185.

Hold-buffer plan. The two flow library features were tried on E1's
floorplan before E2, each with and without the other:

=========== ============================ =========== ===========
Trial       Hold buffers at global route P0 at grt   Area at grt
            (shift, port, macro, other)  (ps)        (um2)
=========== ============================ =========== ===========
Neither     802, 540, 588, 245 (2,175)   47.1        12,105
Latches     0, 540, 604, 256 (1,400)     62.4        12,395
Rebuild     766, 698, 587, 246 (2,297)   56.5        12,107
Both        0, 701, 564, 250 (1,515)     54.1        12,396
=========== ============================ =========== ===========

The lock-up latches took every shift-link buffer away. The rebuild at
global route removed 997 to 1,223 of the tree stage's hold buffers and put
back more than it removed, most of them on port paths (540 to about 700),
and it needed a setup repair after it to keep P0. The derivative leaves
it off. With each chain reordered only within itself, the chains crossed
leaves 1,614 times in all, one latch each. Dealing the flops of each clock out
again leaf by leaf brought that to 767 to 802 crossings, about the number
of leaves.

E2 to E4. The refitted layer table moved the flow's estimates, and with
them the repairs. M2's fit then moved from layout to layout (0.137, 0.160
and 0.148 fF/um on E1 to E3) while the other layers stayed within 4%, so
M2 takes the pooled fit of E2 and E3, 0.154 fF/um, on E4. E3's final
hold of 5.9 ps in the flow was on a shift link's SI pin
(``u_redirect_unit.flush_target[6]``), 8 ps less than at global route.
On E4 the event counter carry dropped from +120 ps after the tree to
+23.4 ps at global route, where the carry's first flop drives nine loads
with a slow output, and ends at +19.0 ps in the flow and +26.8 ps at
sign-off.

Hold-buffer classes
===================

E4's 1,492 hold buffers and 802 latches stand against the spare base's
2,185 hold buffers:

- Shift links, 717 to 1 buffer and 802 latches. Hold repair still padded
  one shift link.
- Table macro inputs, 692 to 669. The table macros keep their registers'
  clock arrival for P0, and hold repair pads their inputs. No launch-side
  delay was scripted (design review ES-3).
- Port paths, 570 to 586. An input with 0 ps of minimum outside delay
  needs about the tree's insertion delay in front of its first register.
- Others, 206 to 236: short register paths between leaves.

P0 kept +37.9 ps at global route after hold repair and +43.1 ps at
sign-off (``u_direction_table.g_macro[1]``, ``addr_in[4]``). The table
macros' inputs kept +19.4 ps of hold at FF at sign-off, the least on a
queue macro's write address.

Sign-off
========

The whole sign-off of E4 with ``--record`` gave SIGNOFF PASS with 28
checks passed and frozen, antenna, rebuilt, levels, faults and the first
``record`` not applicable:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   slack setup/func/SS   0.026759 ns, counts[288]/QN to counts[319]/D
   slack hold/func/FF    0.014972 ns, axi_wdata[11] to u_config_regs.status_request[7]/D
   slack setup/shift/SS  4.7042 ns, lockup_790/Q to u_event_counters.counts[162]/SI
   clocks port_skew/func/SS/core_clk  0.0076543 ns (at most 0.05)
   ir drop/VDD  2.384 %, drop/VSS  2.4866 % (at most 3)
   SIGNOFF PASS frogfish_east: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its figures are given in the table with those of E1's sign-off on a copy.

================================= ============ ============
Figure                            E1           E4
================================= ============ ============
Setup, func SS                    +54.4 ps     +26.8 ps
Hold, func FF                     +11.0 ps     +15.0 ps
Shift setup, SS                   +5.653 ns    +4.704 ns
Port skew, ``core_clk`` SS        12.4 ps      7.7 ps
Static drop, worst rail           2.48%        2.49%
Power, workload at TT             90.8 mW      91.4 mW
Placed cells                      25,022       25,060
Mutants, all and control          96.7%, 90%   96.7%, 90%
================================= ============ ============

E4's setup is the event counter carry, which E1 met with +54.4 ps. Both
meet the period with the 33 ps uncertainty included. The shift setup is
a lock-up latch's half period less the path to the next SI.

``make checks-east`` passed 13 of 13: the slvt share (4.42% of 25,074
instances), layer correlation (section 6), stage margin (no setup miss over
10 ps after any stage, and hold at global route within 5.3 ps of sign-off
on register paths against the 12 ps margin and 5.7 ps on port paths
against 15 ps), start utilization (53.31%), scan shift (20 of 20 chains,
7,243 flops, through the latches), reset X propagation, the spare set (43
clusters, 473 spares, the farthest logic cell 17.32 um from a cluster),
the floorplan and pin order checks, and the bad cases of the spare set,
floorplan, pin order and start utilization checks. ``make
equiv-east-place`` proved the placed netlist, spares and chains included,
equal to ECO 2's RTL with ``scan_en`` and ``test_mode`` at 0.

Layer correlation
=================

On E1, sign-off's extraction against the grade's layer table gave the
errors in the table, and the flow's own extraction of the same layout
gave the same fits to 0.1%. The derivative's table takes the fits of its
own layouts (``flow/frogfish_east/layer_rc.tcl``), and on E4 every signal
layer is within 3.3% (``doc/layer_correlation_east.rst``).

===== ============ ============ ============ ============
Layer Grade's      E1 fit       Error on E1  Error on E4
      (fF/um)      (fF/um)      (grade's)    (own table)
===== ============ ============ ============ ============
M2    0.174        0.1372       +26.8%       -2.1%
M3    0.138        0.1546       -10.7%       +3.3%
M4    0.174        0.1432       +21.5%       -1.3%
M5    0.163        0.1728       -5.7%        +0.3%
M6    0.177        0.1413       +25.2%       -1.4%
M7    0.153        0.1967       -22.2%       -2.5%
===== ============ ============ ============ ============

Failed or not checked
=====================

- The hold rebuild at global route added buffers on the derivative and
  stays off. It is kept in the flow library, off by default.
- No launch-side delay for the table macros' hold was made. P0 keeps its
  margin without it.
- The scan shift simulation gives every sequential cell the same
  clock-to-output, so it shows the chains connected through the latches
  but not the latches' polarity. Sign-off's shift-mode timing covers that.
- E3's layout, with the best setup, was not kept, since its M2 estimate
  read 8.3% off.
