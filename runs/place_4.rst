=================================
Frogfish-FTQ fourth placement
=================================

.. sectnum::

Design and run
==============

The fourth full pass keeps the RTL of the second freeze and the outline of
the first (``runs/rtl_freeze.rst``), which the locked limits now hold as a
goal on ``die_area_um2`` of at most 21,043 um2. It removes the places where
the pass of ``place_3`` rested on a blanket setting or on a stage that had
never run:

- Hold margins come from the flow-to-sign-off hold difference at FF,
  endpoint by endpoint, and port paths have a margin of their own (9 ps
  and 12 ps). The
  constraints are read again on each stage's own wires, so that the port
  budgets count from the register that sign-off picks.
- After the clock tree the scan chains take their flops leaf by leaf, and
  hold repair inserts only the technology set-up's hold buffer.
- The queue macros are clocked two tree levels ahead of their registers.
- M6 keeps 10% of its tracks back in global routing instead of 15%.
- The layer table carries resistance fitted to sign-off's extraction, and
  its capacitance is fitted again on the third trial below.
- The ECO stage times the router's extraction and repairs in an
  incremental route session, and ``make eco-trial`` runs it with its
  repairs on a copy of the routed database.

The layout was built and signed off with::

    make final
    signoff run signoff/frogfish.toml -j 4 --record
    make checks

Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner (FF, 0.77 V, 0 C) for hold, with the constraints' 33 ps and 8 ps of
uncertainty.

Trials
======

Seven layouts were built, each to GDS, and the seventh (G) is the one
handed over. The table gives what each changed and what it gave. Sign-off
figures come from ``signoff run --only parasitics,slack`` for A and B, from
every layout, timing and deck check for C, from the whole sign-off, stopped
after its timing checks, for E, and from the whole sign-off for F and G.

====== ========================================== ========= ========= ============ ===========
Trial  Change against the one before              Setup     Hold      Hold buffers Overflow,
                                                  (ps)      (ps)      at the end   first/last
====== ========================================== ========= ========= ============ ===========
base   ``place_3`` rebuilt                        +103.2    +11.1     5,600        6 / 1
A      chains by leaf (2 um/ps), reference picked +102.5    +7.9      about 2,200  5 / 2
       on wires, 7 ps hold, resistance fitted
B      10 um/ps, port paths 4 ps more, M5 15%     +55.0     +9.0      2,285        1 / 1
C      M6 10% instead of M5 15%                   +53.1     +7.9      2,296        0 / 0
D      capacitance fitted to C                    not run   not run   2,295        0 / 1
E      queue macros two levels ahead              +58.6     +10.2     2,002        0 / 0
F      hold margins 9 ps and 12 ps                +58.9     +10.8     2,107        0 / 0
G      chains restitched by predecessor           +55.9     +10.2     2,137        0 / 0
====== ========================================== ========= ========= ============ ===========

A's hold buffers were counted by a first form of the class report, which
counted inputs but not outputs as port paths, and its database was not
kept. C passed every layout, timing and deck check that ran, and failed
only the goal on bench throughput, which needs the bench that did not run.
On C the capacitance check failed on M2 (+13.4%), which D's table mends.
D's last global route left one edge over at a queue macro's pin column, and
E removed the cause (section 5). On E the check ``stage_margin`` found one
register endpoint 7.5 ps worse at sign-off than in the flow, past the 7 ps
margin of the trials (section 4), so F raised the margins, and E's
sign-off was stopped after its timing checks, all of which had passed.

F gave SIGNOFF PASS, but the project's ``scan_shift`` check then failed on
it: every chain forked (``chain 0 forks after 251 flops``). The reordering
restitched a flop only where its position in the chain had changed, so a
flop that kept its position behind a new predecessor stayed on the old
one, whose output then fed two scan inputs. The fault was in every trial
from A on. The reordering now restitches every flop whose predecessor
changed, and traces every chain again afterwards, which stops the stage on
a fork. The trace was seen to stop on F's clock-tree database
(``u_axi_slave.read_data[17] feeds two SI pins``) and to pass on its
placed one. G is F with that fix, and its chains were flushed clean.

Setup slack fell from +103 ps to about +55 ps between A and B. The repair
after the tree aims for its 30 ps margin and stops there, and B's chain
order left the tree's repair at +50 ps where A's had reached +90 ps. Hold
repair then put three buffers on the stem of ``u_target_queue.write_pointer``
ahead of the direction table's ``ce_in`` path, because the stem also fed a
queue macro's address. G keeps +55.9 ps at sign-off. Every stage met its
setup margin in every trial.

Hold by path class
==================

The flow's hold margin was 16 ps on every path. It had been set for a 13 ps
difference that only port paths showed. The flow picked the port budgets'
reference register as it read the constraints, on a tree without wires, and
that register (``u_update_unit.branch_target[10]``) was clocked 4.0 ps after
sign-off's mean at FF and 3.7 ps at SS. The constraints are now read again
after each stage's wires are estimated. On ``place_3``'s layout the
register picked on the tree's estimated wires sat within 0.6 ps of
sign-off's mean at FF. The hand-off SDC of the final stage had the same
fault, with a register 2.3 ps after sign-off's mean at FF on G. It is now
written once the constraints are read on the router's extraction, which
picked one 0.5 ps before the mean on G's layout, and the DEF and GDS of
the final stage stayed the same. The hold margins were then derived
from ``4_cts.hold`` and ``5_grt.hold`` against sign-off's FF timing, as the
specification's margin table gives: 9 ps on register paths and 12 ps on
port paths.

Most of ``place_3``'s hold buffers sat on shift links, and 5,339 of its 7,174
links joined flops on different leaves of the tree, because clock gating
splits the neighbourhoods that stitching by location follows. Only one
shift-link buffer of 4,064 after the tree sat on a link within one leaf.
Buffers are needed between leaves even where the nominal skew at FF is
within 5 ps, because the 5% early and late derates apply to the clock
paths below the leaves' common point. After the tree each chain now takes
its flops leaf by leaf, the nearest leaf first, with a leaf clocked later
than the current one counted 10 um farther away for each ps. That left
1,712 links between leaves in G, against 5,393 before the reordering. On
trial A's settings, 10 um/ps left 517 shift-link buffers where no penalty
left 606, for 0.7% more global-route wire.

The queue macros need 50 ps of hold at every input, so each input took two
or three buffers in the 5 um pin channels between facing macros. Their
inputs keep over 180 ps of setup at SS, so E to G clock them two tree
levels ahead of the registers (139 ps at SS, against 230 ps for the
registers' mean), which
leaves their inputs without hold buffers and took about 240 buffers out of
the queue row (E against D).

The table gives the hold buffers by class, from ``4_cts.hold_buffers`` and
``6_final.hold_buffers``, with power, wire length and congestion. The
``place_3`` figures come from its layout rebuilt at commit ``4279ecf`` and
classed by the same report.

=================================== ================ ================
Figure                              place_3          place_4 (G)
=================================== ================ ================
Hold buffers after the tree         5,010            1,076
  shift links                       4,064            122
  port paths                        380              423
  macro inputs                      469              404
  other register paths              97               127
Hold buffers at the end             5,600            2,137
  shift links                       4,247            601
  port paths                        388              632
  macro inputs                      744              667
  other register paths              221              237
Instances without fill and taps     27,709           23,975
Power, workload at TT (mW)          81.9             81.9
Detailed-route wire length (um)     273,865          284,332
Global-route wire length (um)       333,427          342,752
Overflow, first and last route      6 and 1          0 and 0
=================================== ================ ================

Every buffer left has a reason by class:

- Shift links. Each joins two flops on different leaves, where the derated
  clock paths below the common point exceed the launching flop's
  clock-to-output, less the 9 ps margin. The capturing flop's nominal FF
  arrival lies within 10 ps of the launching one's on every such link.
- Port paths. Port budgets count from the mean clock arrival with a minimum
  delay of 0, so an input whose capturing register is clocked after the
  mean needs delay, and port paths keep 12 ps.
- Macro inputs. The BTB and direction-table macros need 50 ps of hold and
  are clocked with their registers, because their address and enable paths
  keep under 100 ps of setup at SS.
- Other register paths. Short paths between registers whose capturing flop
  is clocked after the launching one by more than the launching flop's
  clock-to-output, less the 9 ps margin.

The wire grew by 4%, because chains ordered by leaf cross more ground than
a serpentine by location. The power figure is the whole block's at TT on
the bench's workload, of which the macros take 74.7 mW, so the 3,500
buffers fewer barely show in it. The congestion maps are ``runs/place_3_congestion.png``
and ``doc/frogfish_congestion.png``, drawn by ``flow/lib/picture.tcl`` with
a global route of each final layout under its own layer settings. The
placement's routing estimates are ``runs/place_3_place_rudy.png`` and
``doc/frogfish_place_rudy.png``.

Hold margins
============

The flow's fast-corner hold slack at the two repairing stages was compared
with sign-off's FF hold, endpoint by endpoint, over the endpoints that the
flow left within 30 ps. The table gives the worst difference (sign-off
minus flow) by class.

======================== ========== ========== ========== ==========
Layout                   Tree,      Tree,      Global     Global
                         register   port       route,     route,
                                               register   port
======================== ========== ========== ========== ==========
place_3 (16 ps margins)  -9.4       -12.4      -6.6       -12.6
A                        -6.2       -2.7       -5.9       -10.4
C                        -8.1       -2.6       -4.8       -1.6
E                        -7.9       -8.1       -7.5       -6.6
F                        -5.3       -4.7       -6.5       -6.3
G                        -5.2       -10.1      -6.3       -8.8
======================== ========== ========== ========== ==========

On ``place_3`` the port paths read 4 ps worse at the median too. On A they
were centred, and the two worst, -10.4 ps and -6.8 ps, were the first links
of two scan chains from ``scan_in``, whose port wires are long. The trials
A to E used 7 ps on register paths and 11 ps on port paths. On E one
register endpoint, a shift link into ``u_event_counters.counts[258]``, read
7.5 ps worse (23.4 ps in the flow, 15.9 ps at sign-off), so F takes the
worst difference over the five layouts rounded up and 1 ps more: 9 ps on
register paths and 12 ps on port paths, which F and G kept. The check
``stage_margin`` judges
the global route stage, the last that repairs hold before routing, and
reports the tree's, whose placement wires read up to 8.1 ps apart on a
queue macro's address pin in C.

Global route overflow
=====================

Every run had started detailed routing with overflow left. On the trials it
sat on M6 at the queue macros' pin columns, for example at (82.65, 26.79) to
(83.22, 27.36) um on thread 1's high macro, one track over a capacity of 7.
Over the queue row the macros block M1 to M4. The write bus that the eight
macros share crosses the row on M6, the only horizontal layer left, and
drops to each macro's pins at its pin column, where the macros' hold
buffers in the narrow channel added their own wires.

Two causes were mended. M6, which holds no cell pins, keeps 10% of its
tracks back instead of 15%, so that the 8 tracks that those gcells need fit
(C: none left in either route). D still left one edge on the last route, at the pin
column of thread 1's low macro, and E clocks the queue macros early, which
takes the hold chains of their inputs out of the channels (none left in
either route). A trial that lowered M5's reserve instead left one edge (B), and
one that shared the write-mask tie cells left two, so neither was kept.

ECO stage
=========

Sign-off reported no hold or slew miss on G, so the released database is
G's ``5_eco.odb``, which the ECO stage passed through unchanged. The
stage's repair path ran on a copy of G's routed database, with ``make
eco-trial``: hold and slew repair on the router's extraction, to a hold
margin of 14 ps so that endpoints between 9 and 14 ps gave it work. The
table gives what it changed, with the same trial on E at 12 ps and on F.

=================================== ============== ============== ==============
Figure                              Trial on E     Trial on F     Trial on G
=================================== ============== ============== ==============
Hold margin of the trial            12 ps          14 ps          14 ps
Hold endpoints below it             30             227            225
Hold buffers added                  32             234            235
Cells resized or moved              0              0              0
Nets routed again                   64             468            470
Router violations, by pass          0              7, 1, 0        9, 2, 1, 1, 0
Flow hold slack, before (ps)        10.75          10.70          10.74
Flow hold slack, after (ps)         12.10          14.07          13.98
Sign-off                            stopped        PASS, 29       PASS, 29
=================================== ============== ============== ==============

The first runs of the stage showed two faults that nothing had exercised.
The router's extraction reaches timing only with ``extract_parasitics
-for_timing``, so the repairs had timed no wires. Once timed, the hold
repair also padded every endpoint that met hold narrowly, 688 on E, with
652 buffers. The stage now mends misses only (``-hold_missed_only``).

Sign-off
========

The whole sign-off gave SIGNOFF PASS on G with 28 checks passed and wrote
``runs/signoff.csv``. The project's checks (``make checks``) then passed all
six: slvt_share (6.31% of 23,989 logic cells and macros),
wire_cap_correlation (capacitance within 2.4% and resistance within 0.4% on
M2 to M7, ``doc/layer_correlation.rst``), stage_margin (no setup miss at
any stage over 15,759 endpoints, and hold at global route within 6.3 ps of
sign-off on register paths and 8.8 ps on port paths), start_utilization
(53.20%), scan_shift (20 chains, 7,194 flops flushed clean) and xprop_reset
(no unknown sample on the RTL or the netlist). The figures against
``place_3`` are given in the table.

=================================== ================ ================
Figure                              place_3          place_4
=================================== ================ ================
Setup slack, func SS (ps)           +103.2           +55.9
Hold slack, FF (ps)                 +11.1            +10.2
Setup slack, shift SS (ns)          +5.619           +5.589
Static drop, VDD / VSS              2.17% / 2.20%    2.17% / 2.21%
Power, workload at TT (mW)          81.9             81.9
Clock skew (ps)                     17.9             34.8
Throughput, workload                100%             100%
Throughput, every block trained     100%             100%
Mutants caught, all / control       27 of 30, 18/20  29 of 30, 18/20
=================================== ================ ================

Clock skew
----------

Sign-off's clock skew is the spread of the registers' clock arrival at SS,
and it leaves the macros out. It rose from 17.9 ps on ``place_3`` to 30.2 ps
on trial A, before the queue macros were clocked early, stayed near 31 ps on
B and C, reached 33.0 ps on E when the macros moved, and stands at 34.8 ps
on G, between ``u_return_stack.top[23]`` (214.5 ps) and
``u_btb.way_target[72]`` (249.3 ps). The spread lies between the tree's
branches. The 574 leaf buffers differ by 34.6 ps, and the registers under
one leaf differ by 5.5 ps at most. A built its tree on a placement made with
the refitted layer resistance, the only change of A that reaches the tree
builder's estimates. On G the 16 queue-macro clock buffers also hang on two
trunk nets that the tree builder did not balance, and the registers under
them are the latest in the block (mean 236.6 ps against 225.8 ps). The
figure is harmless: port skew is 14.5 ps against the 55.6 ps that sign-off
allows, and the queue macros keep 169.6 ps of setup on their inputs at SS
and 99.6 ps of hold on their outputs. The figures come from a timing
session on G's final DEF and SPEF, which gave sign-off's latency for every
register, and from the sign-off folders of the trials. They are given in
the table.

=================================== ================== ==================
Figure                              place_3            place_4 (G)
=================================== ================== ==================
Register skew, core_clk SS          17.9 ps            34.8 ps
Leaf buffer arrival spread          17.7 ps            34.6 ps
Register mean latency, SS           222.1 ps           230.4 ps
Queue macro latency, SS             244.2 to 249.5 ps  163.6 to 182.0 ps
Registers and queue macros          36.7 ps            85.6 ps
=================================== ================== ==================

Of sign-off's 10,788 excepted endpoints, 10,780 belong to the reset pins'
bound and hold cut in shift mode, where ``test_mode`` takes each reset
straight to its registers, and 8 are the synchronizer inputs and bypass
selects in func mode (specification, timing budgets).

Report excerpt
--------------

The lines below are taken from ``report.json`` of the sign-off run
(checks with their status and item counts, then main figures).

.. code-block:: text

   "verdict": "PASS"
   lock         pass  2 of 2 items passed
   design       pass  14 of 14 items passed
   bench        pass  16 of 16 items passed
   coverage     pass  3 of 3 items passed
   mutants      pass  2 of 2 items passed
   gatesim      pass  24 of 24 items passed
   size         pass  2 of 2 items passed
   equiv        pass  6 of 6 items passed
   rtl          pass  6 of 6 items passed
   structure    pass  7 of 7 items passed
   crossings    pass  5 of 5 items passed
   frozen       n/a   0 of 0 items passed
   placement    pass  4 of 4 items passed
   macros       pass  15 of 15 items passed
   grid         pass  7 of 7 items passed
   routing      pass  5 of 5 items passed
   antenna      n/a   0 of 0 items passed
   power        pass  4 of 4 items passed
   ir           pass  2 of 2 items passed
   drc          pass  3 of 3 items passed
   lvs          pass  7 of 7 items passed
   corners      pass  11 of 11 items passed
   parasitics   pass  3 of 3 items passed
   slack        pass  36 of 36 items passed
   clocks       pass  16 of 16 items passed
   electrical   pass  13 of 13 items passed
   sdc          pass  21 of 21 items passed
   constrained  pass  19 of 19 items passed
   exceptions   pass  3 of 3 items passed
   rebuilt      n/a   0 of 0 items passed
   levels       n/a   0 of 0 items passed
   goals        pass  2 of 2 items passed
   faults       n/a   0 of 0 items passed
   record       n/a   0 of 0 items passed
   setup_slack_func_SS_ns     0.0559
   hold_slack_func_FF_ns      0.0102
   setup_slack_shift_SS_ns    5.5893
   ir_drop_pct                2.207
   power_mw                   81.8808
   clock_skew_ns              0.0348
   port_skew_ns               0.0145
   clock_slew_ps              32.083
   router_violations          0
   die_area_um2               21042.0893
   utilisation_pct            58.5484

Not done or unchecked
=====================

- ``make signoff`` from a clean clone of the release commit is recorded in
  ``runs/runs.rst`` (release 1.0). It passed with this record's figures.

- Mutant 29 (bit 30 of a counter read stuck at 0) survives. No test
  reaches the counters' upper bits: a counter gains at most one a cycle and
  has no write path, and the sign-off refuses a testbench that reaches
  inside the design to place a value near the top.
- The first trial's larger spread of the clock tree (below) is put down to
  the refitted layer table by reasoning only. No tree was rebuilt to test
  it, and the share of the early queue macros' trunk buffers was not
  measured alone.
- Trials A, B, D and E were not signed off in full, and A's database was
  not kept. The chains of A to F were forked, which sign-off does not see. E's sign-off was stopped once its own check had found the
  margin short.
- The ECO trial's database is not released. The trial on F was signed off
  in a clone of the commit that built F, before its chains were found
  forked, and its pass does not cover them.
- Hold repair inserts only ``BUFx2_ASAP7_75t_R``, but 65 of G's 2,137 hold
  buffers are ``BUFx4_ASAP7_75t_R`` and 54 are BUFx2 of other thresholds.
  Setup repair inserts hold buffers of its own on the paths that it changes,
  and resizes others, outside the hold repair's cell list.
